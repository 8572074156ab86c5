============================
Hase-GBX integration notes
============================

1 The block
===========

1.1 Function and instances
--------------------------

``hase_gbx`` is the host-to-line inner-FEC encoder and rate-matching gearbox
for the four 200G lanes of one 800G retimer port (Hase-GBX specification,
section 1). It takes four host lanes of 192-bit words on ``clk_host``, sends
four line lanes on ``clk_line`` and is controlled through an AXI4-Lite slave
on ``clk_axi``. It is delivered as a hard block with its four lane partitions
(``hase_lane``) and all 40 register files placed and routed inside it.

The retimer has two ports, so the chip places two instances. Each instance
has its own clocks, resets, register port and scan ports. Both answer with
the same ID (32'h4853_0001), so software tells them apart by their place in
the chip's address map.

1.2 Outline
-----------

The outline below is taken from the final layout of the top. The core is the
area that holds rows and macros.

============ ====================================== ============
Item         Extent                                 Area (um2)
============ ====================================== ============
Die          159.894 x 317.520 um, origin at (0, 0) 50,769.5
Core         155.574 x 313.200 um, 2.160 um inside  48,725.8
             every die edge
Partitions   four of 106.164 x 72.090 um at         30,613.5
             x = 47.466 um, ``u_lane0`` at the
             north, 8.166 um channels
============ ====================================== ============

Two instances take 101,539 um2 of die area.

1.3 Placement on the bump grid
------------------------------

The block draws its supply from the chip's bumps above it and has no other
supply connection. Its drop was signed off with the bumps on a 50 um grid
that passes through the die's origin, with VDD at the origin and the two nets
alternating along both rows and columns (Hase-GBX specification,
section 15). Each instance must therefore be placed with its origin on a VDD
point of the chip's bump grid. Two instances whose origins are 50a um and
50b um apart then need a + b to be even. For example, the second instance can
stand 200 um east of the first in the same row (a gap of 40.106 um), 400 um
north of it at the same x (a gap of 82.480 um), or 350 um north and 50 um
east or west (a gap of 32.480 um).

Only orientation R0 (N) is allowed. The die is 3.198 pitches wide and 6.350
pitches high, so a mirrored copy with its lower-left corner on the grid would
find the bumps at 9.894, 59.894, 109.894 and 159.894 um from its west edge
(MY) or 17.520 um off in y (MX) instead of at the signed-off points. Rotated
copies are off in both directions. A mirrored copy would keep the signed-off
points only if the mirrored dimension were a whole multiple of the pitch,
and even then every VDD bump would land on a VSS point of the grid when that
multiple is odd. Every 16 um pad covers M9 straps of both nets, so a misplaced
copy would still connect, but its drop would not be verified. The pin sides
of section 2 also assume R0.

1.4 Halo and keep-outs
----------------------

The block needs no placement halo of its own. Its rows stop at least 2.160 um
inside the die on every side and end in end caps, so chip cells may be placed
up to the die edge. The chip keeps the following clear.

- The tracks in front of each pin band, for its wires to the pins: M4 along
  the host bands of the west edge, M6 along the line bands of the east edge,
  M5 under the south pins, and the layers of the clock and reset pins of
  section 2.
- The ten bumps on the west and south edges (x = 0 or y = 0). Their centres
  lie on the die edge and their pads reach 8 um beyond it, and the block's
  drop counts on all 28 bumps of its grid, so none of them may be left out or
  moved.

1.5 Routing over the block
--------------------------

Nothing may be routed over the block. Its signals use M1 to M7 (the
partitions M1 to M6), and M8 and M9 carry its supply mesh over the whole die,
2 um straps at 1 um spacing on both layers. The abstract view obstructs every
layer from M1 to M9 over the whole die. The only chip features over the block
are the bumps and their connections down to its M9 straps.

2 Pins
======

Every pin lies on the die edge except the supply pins. The pins of the final
top layout are listed below by group, counted from the layout. Positions are
pin centres along the edge. On the west and east edges each lane's bus is in
bit order with bit 0 at its south end, at 0.240 um pitch for the host pins
and 0.256 um for the line pins. The south pins keep no bit order within
their ranges and stand at least 0.240 um apart.

============== ========================= ===== ===== ===== ==================== ========
Group          Ports                     Count Side  Layer Position (um)        Clock
============== ========================= ===== ===== ===== ==================== ========
host lane 0    ``host_data_0``           192   west  M4    y 245.148 to 290.988 clk_host
host lane 1    ``host_data_1``           192   west  M4    y 188.988 to 234.828 clk_host
host lane 2    ``host_data_2``           192   west  M4    y 108.588 to 154.428 clk_host
host lane 3    ``host_data_3``           192   west  M4    y 28.428 to 74.268   clk_host
host clock     ``clk_host``              1     west  M6    y 153.872            n/a
host reset     ``rst_host_n``            1     west  M6    y 153.616            async
line lane 0    ``line_data_0``           192   east  M6    y 248.080 to 296.976 clk_line
line lane 1    ``line_data_1``           192   east  M6    y 167.184 to 216.080 clk_line
line lane 2    ``line_data_2``           192   east  M6    y 87.568 to 136.464  clk_line
line lane 3    ``line_data_3``           192   east  M6    y 7.440 to 56.336    clk_line
line clock     ``clk_line``              1     east  M4    y 153.708            n/a
line reset     ``rst_line_n``            1     east  M6    y 153.616            async
register port  ``axi_*`` (65 in, 42 out) 107   south M5    x 2.268 to 32.988    clk_axi
register clock ``clk_axi``               1     south M5    x 14.988             n/a
register reset ``rst_axi_n``             1     south M5    x 14.748             async
test           ``scan_en``,              42    south M5    x 33.228 to 46.188   shift
               ``scan_mode``,
               ``scan_in[19:0]``,
               ``scan_out[19:0]``
supply         ``VDD``, ``VSS``          2     top   M9    whole die            n/a
============== ========================= ===== ===== ===== ==================== ========

The block has 1,693 pins, 1,691 of them signals. Each lane's host and line
bands stand level with its partition. The port list and the meaning of every
port are given in the Hase-GBX interface, section 3.1.

3 Clocks and resets
===================

3.1 Clocks
----------

The chip supplies three free-running clocks, listed below. Every clock gate
is inside the block.

========== =========== ========== =============================================
Clock      Period (ns) Frequency  Relation
                       (MHz)
========== =========== ========== =============================================
clk_host   0.9035      1,106.8    reference of the host lanes
clk_line   0.8462      1,181.6    exactly 363:340 of ``clk_host`` in frequency
                                  from the retimer's fractional PLL, any phase
clk_axi    1.6924      590.8      ``clk_line`` divided by two in the chip's
                                  clock controller
========== =========== ========== =============================================

In bypass ``clk_line`` runs at the frequency of ``clk_host`` (0.9035 ns) and
``clk_axi`` slows with it. The chip changes ``clk_line`` only while every
lane is disabled, and the change must be free of glitches. In ``shift`` all
three clock ports run at 5.0 ns (200 MHz).

The block relies on the frequency of ``clk_axi`` only (Hase-GBX
specification, section 3.1). Every path between the register block and the
lanes passes a synchronizer, and the constraints bound each such crossing by
one line period (846.2 ps) without clock latency and with no hold check. The
chip therefore needs to hold no phase between ``clk_axi`` and ``clk_line``,
and need not balance the divider's output against ``clk_line``. It must hold
the period of ``clk_axi`` at 1.6924 ns or more, and clock its AXI master from
the same ``clk_axi`` net that reaches the block's port, since the AXI budgets
of section 3.2 are counted against that clock.

Sign-off used 25 ps of setup uncertainty and 8 ps of hold uncertainty on
every clock, which must cover the chip's jitter at the clock ports. The
Liberty views give the insertion delay of each clock pin at each corner. The
chip's clock tree is balanced against it, so the block's registers and the
chip's registers share one mean clock arrival.

3.2 Port budgets
----------------

The delays below are the chip's share of each path, counted from the mean
clock arrival at the block's registers (Hase-GBX specification, section 14).
For an input the chip's share is its register's clock-to-output delay, its
wires and its clock skew about that mean. For an output it is the chip's
wires, its capture register's setup and its skew. Minimum delays are zero,
so the chip adds no hold margin at the ports. The last column is what the
block keeps after 25 ps of setup uncertainty.

=================== ========= ========= ========== ============= =======
Ports               Clock     Direction Delay (ps) Inside (ps)   Mode
=================== ========= ========= ========== ============= =======
``host_data_N``     clk_host  input     360        518.5         func
``line_data_N``     clk_line  output    340        481.2         func
``axi_*`` inputs    clk_axi   input     930        737.4         func
``axi_*`` outputs   clk_axi   output    930        737.4         func
``scan_in``         chain's   input     2,000      2,975         shift
``scan_out``        chain's   output    2,000      2,975         shift
every other port    own clock both      2,000      2,975         shift
=================== ========= ========= ========== ============= =======

Each input was timed behind a BUFx2_ASAP7_75t_R driver and each output into
5 fF. In ``func`` the scan ports carry no data and are bounded at a tenth of
their chain's clock period. Each reset port is bounded by one line period to
its synchronizer and has no hold check. ``rst_axi_n`` also forces the five
AXI handshake outputs low without a clock (Hase-GBX interface, section 2.2),
so the chip must treat that path as asynchronous.

3.3 Resets
----------

Each domain has its own active-low reset. Each is asserted asynchronously and
released through a two-stage synchronizer, so the domain's registers leave
reset at the third rising edge of its clock after the port rises. A reset may
be asserted at any time and for any length, but its clock must run while it
is released. While ``scan_mode`` is 1 the synchronizers hold every reset
inactive. The outputs while each reset is asserted alone are below (Hase-GBX
interface, section 2.2).

============ ===============================================================
Reset        Outputs while it is asserted
============ ===============================================================
rst_host_n   Every lane goes down and every ``line_data_N`` is zero within
             16 ``clk_line`` cycles. The register port keeps working.
rst_line_n   Every ``line_data_N`` is zero from the first or second rising
             edge of ``clk_line``. The register port keeps working.
rst_axi_n    The five AXI handshake outputs are low at once, and a transfer
             in progress is dropped without a response. CONTROL returns to
             zero, so every lane goes down and ``line_data_N`` is zero about
             25 ``clk_line`` cycles later.
============ ===============================================================

No order of release is required. Lane control restarts the enabled lanes
once both the host and the line domains are out of reset (Hase-GBX
specification, section 3.2), and CONTROL resets to zero, so no lane runs
before software enables it. The testbench powers on with all three resets
asserted for 24 ``clk_line`` cycles with the clocks running, then releases
the line, host and AXI resets in turn. After power-on, software writes
BYPASS with LANE_ENABLE at zero if bypass is wanted, then sets LANE_ENABLE,
and waits for RUNNING in STATUS or PORT_UP in IRQ_STATUS (Hase-GBX
interface, section 6.3).

4 Supply and bumps
==================

4.1 Bump plan
-------------

Each instance sits under 28 bumps, 14 for VDD and 14 for VSS, on a 50 um
grid from the die's origin, with 16 um pads. The map below shows the net of
each bump, with north at the top.

========== ====== ====== ======= =======
y (um)     x = 0  x = 50 x = 100 x = 150
========== ====== ====== ======= =======
300        VDD    VSS    VDD     VSS
250        VSS    VDD    VSS     VDD
200        VDD    VSS    VDD     VSS
150        VSS    VDD    VSS     VDD
100        VDD    VSS    VDD     VSS
50         VSS    VDD    VSS     VDD
0          VDD    VSS    VDD     VSS
========== ====== ====== ======= =======

The block's M9 straps run north to south over the whole core, 2 um wide,
with VDD centred 3 um from the west die edge and then every 6 um and VSS
halfway between. The M8 straps cross them east to west at the same width
and pitch. Sign-off fed each bump into the nearest strap of its own net
under its pad, at points every 4 um along that strap within the pad and the
core. The straps that each bump column feeds are below. The chip's
connection from each bump must reach at least that strap.

========== ============= =============
Column     VDD strap x   VSS strap x
========== ============= =============
x = 0      3.0 um        6.0 um
x = 50     51.0 um       48.0 um
x = 100    99.0 um       102.0 um
x = 150    153.0 um      150.0 um
========== ============= =============

4.2 Drop budget
---------------

The specification limits the static drop to 3% per rail at 1.25 times the
power-virus power, which is 2.4% at the virus power that sign-off measures
(Hase-GBX specification, section 15). The 2.4% is shared between the block's
levels, 2.0% for the top from the bumps to the partitions' M6 pins and 0.4%
for a partition from those pins to its cells, and the flat drop is their
sum. Sign-off holds every bump feed point at the ideal supply, so the whole
3% lies between the bumps and the cells. The specification leaves none of
it to the chip, whose bumps, package and supply to the bumps must be
budgeted outside it.

The figures below are those of the runs named beside them, in percent of
the 0.70 V supply at TT. Every figure rests on the register files' stated
power (2.5 mW per 64x64, 3.0 mW per 128x64) and is an estimate.

============================ ===== =========== =============== =====================
Figure                       Limit VDD         VSS             Run
============================ ===== =========== =============== =====================
Top, bumps to partition pins 2.0%  1.57%       1.82% (12.8 mV  hase_gbx signoff 11
                                               at ``u_lane1``)
Partition, pins to cells     0.4%  0.24%       0.374%          hase_lane signoff 10,
                                   (1.67 mV)   (2.62 mV)       hase_gbx checks 12
Flat, at the virus power     2.4%  1.574%      2.198%          hase_gbx checks 12
                                   (top cells) (``u_lane1``)   (``make flat-ir``)
Flat, at 1.25 times          3.0%  1.967%      2.747%          hase_gbx checks 12
Left of the 3%, measured     n/a   1.03%       0.25%           hase_gbx checks 12
                                   (7.2 mV)    (1.8 mV)
============================ ===== =========== =============== =====================

Both drop runs count each partition with the 30.42 mW of hase_lane signoff
10. That run averages the partition's power over the whole workload test
(11,483 ns), of which the virus window is 2,457 ns. Its standard cells
draw 10.47 mW in that average, against 18.79 to 18.99 mW per partition in
the virus window (hase_gbx checks 12). The drop inside the partitions and at
their pins is therefore understated, and the flat VSS margin of 0.25% is not
yet established at the partitions' virus power.

The drop maps of the top's whole sign-off run (hase_gbx signoff 11) are
below, drawn by ``make ir-maps`` with red at 14.0 mV, the top's 2.0%. The
bumps and the four partitions are marked.

.. image:: images/hase_gbx_ir_vdd.png
   :alt: VDD drop of the top, hase_gbx signoff 11
   :width: 45%

.. image:: images/hase_gbx_ir_vss.png
   :alt: VSS drop of the top, hase_gbx signoff 11
   :width: 45%

The drop maps of the partition's whole sign-off run (hase_lane signoff 10)
are below, with red at 2.8 mV, the partition's 0.4%.

.. image:: images/hase_lane_ir_vdd.png
   :alt: VDD drop of the partition, hase_lane signoff 10
   :width: 45%

.. image:: images/hase_lane_ir_vss.png
   :alt: VSS drop of the partition, hase_lane signoff 10
   :width: 45%

5 Scan hookup
=============

Scan is full, with muxed scan flip-flops, and every clock gate takes
``scan_en`` as its test enable, so every gate is open while shifting. The
tester holds ``scan_en`` and ``scan_mode`` at 1 and runs all three clock
ports at 5.0 ns (200 MHz). While ``scan_mode`` is 1 the reset ports are
ignored. In ``func`` the chip ties ``scan_en`` and ``scan_mode`` to 0, the
scan inputs are ignored and each scan output follows the last register of
its chain.

The 20 chains are listed below, with l the lane from 0 to 3. No chain mixes
clocks. Lengths are those of the scan stage's chain listings of the final
layouts of both levels.

============= ========================== ========== ======== ===================
Top bit       Chain                      Clock      Length   ``scan_out``
============= ========================== ========== ======== ===================
4l            lane l, host chain 0       clk_host   1,724    as shifted in
4l + 1        lane l, host chain 1       clk_host   1,725    inverted
4l + 2        lane l, line chain 0       clk_line   290      as shifted in
4l + 3        lane l, line chain 1       clk_line   290      as shifted in
16            top, host chain 0          clk_host   3,607    inverted
17            top, host chain 1          clk_host   3,607    inverted
18            top, line chain            clk_line   828      as shifted in
19            top, register chain        clk_axi    204      as shifted in
============= ========================== ========== ======== ===================

The chains hold 24,362 flip-flops. The longest takes 3,607 shift cycles,
18.04 us at 200 MHz.

The kit's scan flip-flop has an inverted output only, and the chains are
stitched from that output, so every stage inverts the shifted bit. The k-th
flip-flop from ``scan_in`` (k = 1 nearest the port) therefore holds the
scanned bit inverted k - 1 times, and a bit reaches ``scan_out`` after as
many cycles as the chain is long, inverted when that length is odd. The
pattern generator must model this from the scan stage's chain listing of
the layout that is handed over, because the lengths, and with them the
inversion, can change with every new layout. ``make scan-shift`` checks
every chain of the final netlists this way.

Capture is not a timing mode of the block. Paths between the three clocks
have no hold check and the three trees are not balanced against each other,
so a capture must pulse one clock at a time, or the patterns must mask the
registers that take a crossing.

6 Memory BIST
=============

The memory BIST tests all 40 register files (12 deskew memories in the top
and 7 in each partition) through the register port (Hase-GBX specification,
section 8.3). It runs only with every lane disabled and down, and while it
runs every write to CONTROL is refused and the line lanes stay zero. The
register sequence is below (Hase-GBX interface, section 6.4).

==== ============================== ================= ================================
Step Access                         Register          Bits and value
==== ============================== ================= ================================
1    write 32'h0, strobe 4'b0001    CONTROL (12'h004) LANE_ENABLE [3:0] = 0, BYPASS
                                                      untouched
2    write 32'h8 (optional)         IRQ_STATUS        clears BIST_DONE [3]
                                    (12'h00C)
3    write 32'h1, strobe 4'b0001    BIST_CONTROL      START [0], repeated while the
                                    (12'h020)         response is SLVERR
4    read until BIST_DONE is 1      STATUS (12'h008)  BIST_DONE [9] = 1 with
                                                      BIST_BUSY [8] = 0, then
                                                      BIST_FAILED [10] is the result
5    read                           BIST_FAIL_TOP     bit 3l + s set for a fault in
                                    (12'h024)         the deskew memory of lane l,
                                                      slot s
6    read                           BIST_FAIL_LANE    bit 7l + b set for a fault in
                                    (12'h028)         memory b of lane l (0 to 2 the
                                                      interleaver branches, 3 to 6
                                                      the elastic-buffer banks)
==== ============================== ================= ================================

Step 1 strobes byte 0 only, because a write that changes BYPASS while a lane
is enabled is refused. START is refused until the register block sees every
lane down, about ten ``clk_axi`` cycles after the write that disabled the
last lane (7 to 12 measured). Instead of polling STATUS, software can set
bit 3 of IRQ_ENABLE and wait for ``axi_irq``. A clean test reads STATUS as
32'h0000_0200 and both fail registers as zero.

A partition's engine takes 516 host cycles (Hase-GBX specification,
section 8.3). In the testbench's ``bist`` test on the final netlists, BIST_DONE
was read in STATUS 564 to 570 host cycles after START, about 0.52 us
(hase_gbx checks 13). The difference is the handshakes into the host domain
and the status snapshot back.

A line reset during the test ends it at once, reporting 7'h7F for every
partition that had not finished. A host reset ends it with no result, and an
AXI reset does not stop it. The pattern gives every even row one word and
every odd row its inverse, so a stuck bit of any row fails the test, but an
address fault that joins two rows of the same parity passes it.

7 Views handed over
===================

``make handoff`` builds the views from the routed layouts of record under
``build/handoff/``, one folder a level. They are not kept in the repository.
Each file is named after its level, with the corner or mode as a suffix (for
example ``hase_gbx_ss.lib`` and ``hase_gbx_func.sdc``). The views are below.

=============== ======================== ===========================================
View            Corners or modes         Content
=============== ======================== ===========================================
GDS             n/a                      the top merged with the four partitions
LEF             n/a                      abstract with the pins of section 2, the
                                         M9 supply pins and every layer obstructed
Liberty         SS, TT, FF               timing model with the clock insertion
                                         delay of each clock pin
netlist         n/a                      for timing and simulation without fill and
                                         tap cells, and a physical one with the
                                         supply connections
SPEF            SS, TT, FF               extracted parasitics of the top
SDC             func, shift              self-contained constraints of each mode
=============== ======================== ===========================================

Setup was signed off at SS (0.63 V, 100 C) and hold at SS and FF. The top's
netlist instantiates ``hase_lane`` four times, and the partition's netlist is
copied into the top's folder beside it. The partition's own views lie under
``build/handoff/hase_lane/``. The register files have
typical-only views, so every timing figure through a memory carries a 10%
derate and is an estimate (Hase-GBX specification, section 11).

8 Power
=======

The power figures of one instance are below, each from the run named beside
it, at TT. The register files count with their stated power, so every
figure that includes them is an estimate. The activity comes from
simulations without delays, so glitch power is left out.

=========================== ========== ======== ================ ====================
Run                         Block (mW) Top (mW) A partition (mW) Run name
=========================== ========== ======== ================ ====================
Workload test, sign-off     206.3      n/a      30.42            hase_gbx signoff 11,
                                                                 hase_lane signoff 10
Virus, standard cells       129.01     53.43    18.79 to 18.99   hase_gbx checks 12
Random data, standard cells 101.51     36.34    16.29 to 16.30   hase_gbx checks 12
Idle, standard cells        4.59       4.22     0.09             hase_gbx checks 12
=========================== ========== ======== ================ ====================

The sign-off figure of the top is taken over the virus window of the
workload test (9,019 to 11,476 ns), and 153.8 mW of it is the four
partitions and the twelve deskew memories. A partition's 30.42 mW is its
own run's average over the whole test and includes 19.95 mW of memories.
Idle is every lane disabled with all three clocks running. Its
standard-cell power is 3.56% of the virus's, against the specification's
15%.

For the chip's power budget, the virus's standard-cell power plus the
memories at their stated power (106 mW, Hase-GBX specification, section 15)
gives about 235 mW per instance, an estimate, and 294 mW at 1.25 times.

9 Open items
============

The block is signed off at both levels. The items below stay open.

- With the power virus the XOR cells of the staging registers in three lanes
  and of the encoder in one lane switch 0.8% to 1.6% less often than with
  random data, so the virus does not quite reach the switching of random
  data there. The realignment shifter outputs switch 0.9987 to 1.0002 times
  a host cycle as intended.
- No known-answer codeword from the line standard itself was available, so
  the inner code is checked against the specification's own definition only.
- Eleven mutants of the RTL (six of the partition, five of the top) survive
  the testbench. Each was shown by reasoning, or by identical traces at the
  ports, to make no difference that a port can show.
- The testbench catches a status register that keeps its last snapshot
  through a host reset only when the reset meets the status handshake at
  rest, about 4 host cycles in 15.
- The drop figures of section 4.2 count the partitions at their average
  power over the whole workload test, not over its virus window.
