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

The outline below is taken from the final layout of the base grade's top;
sections 13 and 14 give the other builds'. The core is the area that holds
rows and macros.

============ ====================================== ============
Item         Extent                                 Area (um2)
============ ====================================== ============
Die          159.894 x 317.520 um, origin at (0, 0) 50,769.5
Core         155.574 x 313.200 um, 2.160 um inside  48,725.8
             every die edge
Partitions   four of 106.164 x 72.090 um at         30,613.5
             x = 47.250 um, ``u_lane0`` at the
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
partitions M1 to M6). M7 also carries supply straps 0.544 um wide every
5.4 um for each net, and M8 and M9 carry its supply mesh over the whole die,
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

The top's insertion delays of each build are below, in ps, from its timing
views at SS and FF, at the smallest input transition of each view (earliest
to latest register), as ``make handoff`` wrote them (hase_gbx checks 26).
Each build's top has a clock tree of its own, so a chip balances against the
views of the build that it takes.

========== ======= ================ ================ ================
Build      Corner  clk_host         clk_line         clk_axi
========== ======= ================ ================ ================
Base       SS      357.1 to 449.9   231.2 to 286.3   140.1 to 158.0
Base       FF      198.8 to 251.7   129.9 to 157.3   79.7 to 89.2
Speed      SS      351.3 to 422.9   231.3 to 278.1   139.4 to 151.6
Speed      FF      191.3 to 229.7   120.2 to 158.5   78.2 to 85.2
Compact    SS      311.1 to 396.6   251.7 to 294.3   148.9 to 160.4
Compact    FF      174.5 to 214.1   137.4 to 160.6   83.2 to 90.7
Low-power  SS      411.4 to 497.3   258.9 to 305.9   130.3 to 150.7
Low-power  FF      223.4 to 268.3   142.6 to 173.6   73.3 to 84.3
========== ======= ================ ================ ================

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
the synchronizers that it feeds and has no hold check. ``rst_axi_n`` also
forces the five AXI handshake outputs low without a clock, through the
asynchronous clear of their own reset synchronizer (section 10).

3.3 Resets
----------

Each domain has its own active-low reset. Each is asserted asynchronously and
released through a two-stage synchronizer, so the domain's registers leave
reset at the third rising edge of its clock after the port rises. A reset may
be asserted for any length of time. Its clock must run for at least 16 cycles
after the assertion and whenever the reset is released, and at power-on every
clock runs those 16 cycles before any reset is released. While ``scan_mode``
is 1 the synchronizers hold every reset inactive. The outputs while each
reset is asserted alone are below (Hase-GBX interface, section 2.2).

============ ===============================================================
Reset        Outputs while it is asserted
============ ===============================================================
rst_host_n   Every lane goes down and every ``line_data_N`` is zero within
             16 ``clk_line`` cycles. The register port keeps working.
rst_line_n   Every ``line_data_N`` is zero from the first or second rising
             edge of ``clk_line`` until the lanes' new start. The register
             port keeps working.
rst_axi_n    The five AXI handshake outputs are low within 394 ps at SS, and
             a transfer in progress is dropped without a response. The
             master must take the same reset. CONTROL returns to zero, and
             the host domain's copy of it is cleared at the third
             ``clk_host`` edge, so every lane goes down while the reset is
             held and ``line_data_N`` is zero about nine ``clk_line``
             cycles after the assertion.
============ ===============================================================

No order of release is required. Lane control restarts the enabled lanes
once both the host and the line domains are out of reset (Hase-GBX
specification, section 3.2), and CONTROL resets to zero, so no lane runs
before software enables it. The testbench powers on with all three resets
asserted for 24 ``clk_line`` cycles with the clocks running, which gives
every clock at least 16 cycles in reset, then releases the line, host and
AXI resets in turn. After power-on, software writes BYPASS with LANE_ENABLE
at zero if bypass is wanted, then sets LANE_ENABLE, and waits for RUNNING in
STATUS or PORT_UP in IRQ_STATUS (Hase-GBX interface, section 6.3).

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
and pitch. Each bump's pad lands on every M9 strap of its net that lies
wholly under it, and sign-off fed each of those straps at points every 4 um
along it within the pad and the core. The feed points are generated from
the top's grid stage. The straps under each bump column are listed below,
and the chip's connection from each bump must reach all of them.

========== ======================= =======================
Column     VDD straps, x (um)      VSS straps, x (um)
========== ======================= =======================
x = 0      3.0                     6.0
x = 50     45.0, 51.0, 57.0        48.0, 54.0
x = 100    93.0, 99.0, 105.0       96.0, 102.0
x = 150    147.0, 153.0            144.0, 150.0, 156.0
========== ======================= =======================

The partitions take their supply from the top's M7 straps where these cross
their M6 supply pins. These feed points are also generated from the top's
grid stage, so the partition's own drop is signed off at the points where
the top feeds it.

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

The figures below are in percent of the 0.70 V supply at TT, VDD / VSS where
both are given, from the whole sign-off runs and the flat drop check of
hase_gbx signoff 23 (the base grade's partition under its top's feed points
from hase_gbx signoff 25). Each counts the partitions at their own sign-off
power over the virus window, and every figure rests on the register files'
stated power (2.5 mW per 64x64, 3.0 mW per 128x64) and is an estimate.

============================ ===== ============ ============ ============ ============
Figure                       Limit Base grade   Speed grade  Compact      Low-power
============================ ===== ============ ============ ============ ============
Top, bumps to partition pins 2.0%  1.079 /      1.293 /      1.841 /      1.358 /
                                   1.551%       1.713%       1.773%       1.325%
Partition, pins to cells     0.4%  0.209 /      0.204 /      0.209 /      0.167 /
                                   0.220%       0.259%       0.219%       0.210%
Flat, at the virus power     2.4%  1.771% VSS   1.972% VSS   2.050% VDD   1.534% VSS
Flat, at 1.25 times          3.0%  2.213% VSS   2.465% VSS   2.563% VDD   1.918% VSS
Flat, worst partition        n/a   ``u_lane1``  ``u_lane1``  ``u_lane0``  ``u_lane1``
============================ ===== ============ ============ ============ ============

In the base grade the top's worst VDD point is the deskew memory
``u_deskew.g_lane[3].g_slot[0]`` at (15.1, 38.3 um) and its worst VSS point
the centre of ``u_lane1`` at (100.3, 197.9 um). The partition's worst points
are the leaf clock buffer ``clkbuf_leaf_29__04478_`` on VDD and the cell
``_17160_`` on VSS. The flat VSS figure lies in ``u_lane1``, on the VDD bump
at its centre about 50 um from each of the four VSS bumps around it, since
sign-off draws each partition's current on its centre line. In the compact
derivative the flat VDD figure lies at the north of ``u_lane0``, which has
no bump row above it in the shorter die.

The grid holds the drop by three measures (Hase-GBX specification,
section 15): every cell that drives a clock net keeps 13 free sites on each
side, each bump's pad lands on every M9 strap of its net under it, and the
top's M7 straps stand every 5.4 um for each net.

The drop maps of the base grade are below, the top's with red at 14.0 mV,
the top's 2.0%, and the bumps and the four partitions marked, the
partition's with red at 2.8 mV, its 0.4%, and the flat maps, which add
each partition cell's own drop to the top's drop at that partition, with
red at 16.8 mV, the flat 2.4%. ``make eco5-ir-maps BUILD=base`` drew them
from the reports of hase_gbx signoff 25, whose top figures equal signoff
23's.

.. image:: images/hase_gbx_ir_vdd_eco5_base.png
   :alt: VDD drop of the base grade's top, hase_gbx signoff 25
   :width: 45%

.. image:: images/hase_gbx_ir_vss_eco5_base.png
   :alt: VSS drop of the base grade's top, hase_gbx signoff 25
   :width: 45%

.. image:: images/hase_lane_ir_vdd_eco5_base.png
   :alt: VDD drop of the base grade's partition, hase_gbx signoff 25
   :width: 45%

.. image:: images/hase_lane_ir_vss_eco5_base.png
   :alt: VSS drop of the base grade's partition, hase_gbx signoff 25
   :width: 45%

.. image:: images/flat_ir_vdd_eco5_base.png
   :alt: flat VDD drop of the base grade, hase_gbx signoff 25
   :width: 45%

.. image:: images/flat_ir_vss_eco5_base.png
   :alt: flat VSS drop of the base grade, hase_gbx signoff 25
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
clocks. Lengths are those of the chain listings of each build's final
layouts, on which ``make scan-shift`` passes on all 20 chains (hase_gbx
signoff 23). The spare flip-flops are on no chain (section 9). The last
column gives the bit at ``scan_out`` against the bit shifted in, for the
base grade; in every build a chain of odd length inverts, as below.

============= ========================== ========== ====== ====== ======= ====== ===================
Top bit       Chain                      Clock      Base   Speed  Compact Low-   ``scan_out``, base
                                                                          power
============= ========================== ========== ====== ====== ======= ====== ===================
4l            lane l, host chain 0       clk_host   1,724  1,728  1,728   1,341  as shifted in
4l + 1        lane l, host chain 1       clk_host   1,732  1,728  1,728   1,341  as shifted in
4l + 2        lane l, line chain 0       clk_line   296    293    293     293    as shifted in
4l + 3        lane l, line chain 1       clk_line   290    293    293     293    as shifted in
16            top, host chain 0          clk_host   3,610  3,610  3,610   3,610  as shifted in
17            top, host chain 1          clk_host   3,611  3,611  3,611   3,611  inverted
18            top, line chain            clk_line   828    828    828     828    as shifted in
19            top, register chain        clk_axi    207    207    207     207    inverted
============= ========================== ========== ====== ====== ======= ====== ===================

The chains hold 24,424 flip-flops in the base and speed grades and the
compact derivative, and 21,328 in the low-power release. The longest takes
3,611 shift cycles, 18.06 us at 200 MHz.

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
last lane (8 to 11 measured). Instead of polling STATUS, software can set
bit 3 of IRQ_ENABLE and wait for ``axi_irq``. A clean test reads STATUS as
32'h0000_0200 and both fail registers as zero.

The engines run the algorithms of the Hase-GBX specification, section 8.3.
Each partition's engine runs 14 passes, each of which writes every row with
5555... or AAAA..., selected by one row address bit and the pass, and reads
every row back. The top's engine runs a three-element march over one
background word on the deskew memories. A partition's test takes 3,600 host
cycles. In the testbench's ``bist`` test on the final netlists of every
build, BIST_DONE was read in STATUS 3,643 to 3,649 host cycles after START,
about 3.3 us (hase_gbx signoff 23). The difference is the handshakes into
the host domain and the status snapshot back. Software should allow 4,000
host cycles before it gives up.

Each run detects the faults in the table below in every memory, from any
start state.

=============================== =============================================
Fault                           Detected by
=============================== =============================================
stuck-at 0 or 1, any bit        both engines
transition, rising or falling   both engines, each cell read after a rise and
                                after a fall in every run
two rows joined, any pair       both engines
a write that also reaches a     both engines
second row, either direction
adjacent bits bridged           both engines, 5555... against AAAA...
=============================== =============================================

On the final netlists of every build all 40 memories pass in three runs
(hase_gbx signoff 23), each reading STATUS as 32'h0000_0200 and both fail
registers as zero, and stuck bits, joined and aliased rows and blocked rises
and falls, injected into a deskew memory and an interleaver memory, are
reported in the expected bits in every run. Bridged bits are not injected,
so their row of the table rests on reasoning. Coupling between cells of
different rows, read and write disturb, retention and the write mask (tied
to all ones) are not tested.

A line reset during the test ends it at once, reporting 7'h7F for every
partition that had not finished, which calls for a new test. A host reset
ends it with no result, also when it comes right after the START, and an AXI
reset does not stop it.

7 Views handed over
===================

``make handoff`` builds the views of both levels of each build from the
final routed layouts under ``build/handoff_eco5_BUILD/`` (``base``,
``speed``, ``compact``, ``lp``), one folder a level, with a
``README.txt`` beside them that lists every file with its size and hash,
the extraction rules of each corner and the result of each view's check.
The views are not kept in the repository. The files of each level are
below, with ``L`` standing for ``hase_lane`` or ``hase_gbx``.

================================ ============ =====================================
File                             View         Content
================================ ============ =====================================
``L.gds``                        GDS          merged layout with fill, the top
                                              with the four partitions inside it
``L.lef``                        LEF          abstract with the pins of section 2,
                                              the supply pins and every layer
                                              obstructed
``L_ss.lib``, ``L_tt.lib``,      Liberty      timing model of each corner with the
``L_ff.lib``                                  clock insertion delay of each clock
                                              pin
``L.v``                          netlist      for timing and simulation, without
                                              fill and tap cells
``L_physical.v``                 netlist      with fill and tap cells and the
                                              supply connections
``L_ss.spef``, ``L_tt.spef``,    SPEF         extracted parasitics of the level
``L_ff.spef``
``L_func_ss.sdc`` and the rest,  SDC          self-contained constraints of each
``L_MODE_CORNER.sdc``                         mode (``func``, ``shift``) at each
                                              corner (``ss``, ``tt``, ``ff``)
``hase_lane.v`` (top only)       netlist      the partition's netlist, which the
                                              top's netlist instantiates four
                                              times
================================ ============ =====================================

The constraints are written back by the timer from the routed level with
the project's constraints, one mode and one corner a session, as sign-off
times each corner. Their port budgets count from one register clock pin,
the one nearest that corner's mean clock arrival, so the three files of a
mode differ in that pin and in the comment that lists the session's
libraries; each file goes with the analysis of its own corner. The kit has
one set of extraction rules, so the three SPEF files come from the same
rules and the corners differ in their Liberty views only. The timing models
leave out path exceptions given with ``-through`` or ``-to``, so they can
be tighter than the block. The register files are empty cells in both GDS
files, because the PDK holds no layout of them.

Every view reads back and passes its check, each constraints file at its
own corner without a timer warning and with the slack and ``check_setup``
findings of the project's constraints in its writing session. No
exception of the constraints ends at a gate's input pin: the top's end at
registers, the partition's at registers and memory pins.

Setup was signed off at SS (0.63 V, 100 C) and hold at SS and FF. The
register files have typical-only views, so every timing figure through a
memory carries a 10% derate and is an estimate (Hase-GBX specification,
section 11).

8 Power
=======

The power figures of one instance of each build are below, at TT, from
hase_gbx signoff 23. The sign-off figures are taken over the virus window of
the workload test at both levels, and the standard-cell figures come from
``make power-activity`` on the final netlists of the top with its four
partitions. The register files count with their stated power, so every
figure that includes them, the sign-off figures among them, is an
estimate. The activity comes from simulations without delays, so glitch
power is left out. Idle is every lane disabled with all three clocks
running.

=================================== ========== ========== ========== ==========
Figure (mW)                         Base grade Speed      Compact    Low-power
=================================== ========== ========== ========== ==========
Block, virus, sign-off              234.6      263.7      241.0      225.5
A partition, virus, sign-off        38.40      42.42      38.64      36.17
Block, virus, standard cells        123.411    152.548    129.558    114.234
Of it the top's own cells           49.791     62.906     55.175     49.642
Block, random data, standard cells  98.015     119.385    101.133    88.798
Block, idle, standard cells         3.667      5.472      4.710      3.946
Idle share of the virus             2.97%      3.59%      3.64%      3.45%
=================================== ========== ========== ========== ==========

The specification allows idle 15% of the virus's standard-cell power. The
base grade's standard cells stay above the power target of 118.8 mW at the
virus (section 16); the low-power release meets it, and the compact
derivative keeps within its own bar of 132.034 mW.

For the chip's power budget, an instance takes the block's sign-off figure
at the virus, the memories at their stated power and their leakage, an
estimate: about 235 mW for the base grade, 264 mW for the speed grade,
241 mW for the compact derivative and 226 mW for the low-power release, and
about 294, 330, 301 and 282 mW at 1.25 times.

9 Spare cells
=============

Both levels carry spare cells in their base layers, for a fix by metal and
via layers alone after the masks are made (Hase-GBX specification, section
13.4). The layouts handed over carry no metal-only change: every spare is
unused, with all its inputs tied low and its outputs open.

Each group holds the spares below and five ``TIELOx1`` tie cells, which tie
every input of the group low, at most 16 inputs a tie cell. All spares are
RVT.

============ ==============================================
Level        Spares of one group
============ ==============================================
hase_lane    INVx1 x4, AO32x1 x2, AND2x2, OA21x2, OA211x2,
             OR2x2, AND3x1, AO21x1, AO33x2, OAI22x1,
             AOI21x1, AO332x1, OA332x1, NAND2x1, NOR2x1,
             AO22x1, XOR2x2, BUFx2, SDFHx1 x2 (24)
hase_gbx     INVx1 x4, AO32x1 x2, AND2x2, OR2x2, AO21x1,
             OA211x2, AND3x1, AO221x1, AO331x1, OR3x1,
             AND4x1, AO332x1, OA21x2, NAND2x1, NOR2x1,
             AO22x1, XOR2x2, BUFx2, SDFHx1 (23)
============ ==============================================

The groups of each build's layouts are below, from the spare check of
hase_gbx signoff 23. The share is of each level's standard-cell area, tap
and fill cells not counted. Reach is the largest distance from a standard
cell of the level to its nearest complete group, measured to the farthest
spare of that group. The flip-flop figures are the distance from each spare flip-flop to
the nearest clock driver, median and largest.

========== ======== ============ ======== ============== ==============
Build      Level    Groups       Share    Reach (um)     Flip-flop to
                    (cells)                              clock (um)
========== ======== ============ ======== ============== ==============
Base       lane     19 (551)     2.61%    24.35          5.0 / 29.5
Base       top      61 (1,708)   2.95%    24.57          3.2 / 60.6
Speed      lane     18 (522)     2.38%    24.38          4.6 / 29.1
Speed      top      60 (1,680)   2.67%    24.35          3.5 / 43.9
Compact    lane     16 (464)     2.19%    24.81          4.5 / 29.9
Compact    top      57 (1,596)   2.55%    24.68          4.3 / 33.2
Low-power  lane     15 (435)     2.44%    23.30          5.2 / 30.2
Low-power  top      60 (1,680)   2.89%    24.14          3.5 / 49.2
========== ======== ============ ======== ============== ==============

The partition's groups are part of its layout, so each of the four copies
has them: one instance of the base grade holds 4 x 19 + 61 = 137 groups and
3,912 spare and tie cells. The top's groups lie only in its own rows and
channels, never inside a partition.

The groups are spread over the core so that every standard cell of a level
lies within 25 um (Manhattan) of a complete group, measured to the farthest
spare of that group. They start from a lattice of 20 um and keep out of the
floorplan's regions and of 13 sites on each side of every clock driver. The
cells are named ``spare_g<n>_<type>_<k>`` (for example
``spare_g4_NAND2x1_0``), the tie cells ``spare_g<n>_tie<k>`` and their nets
``spare_g<n>_tie<k>_net``, so a fix finds them by the prefix ``spare_``.

A metal-only change uses a spare as follows.

- It cuts the short wire from the spare's input to its group's tie net and
  wires the input to its new source, and wires the spare's output, which is
  open, to its new loads. A constant 1 comes from a spare inverter whose
  input stays tied low.
- A 2-input mux is an ``AO22x1`` with a spare inverter on its select.
- A swap for a gate of the same type fits the worst path of either level
  when the group is at most 25 um away and the wire runs straight; an added
  gate on a path within about 150 ps of its limit needs a nearer group. The
  specification gives the delays, and ``make spare-plan`` prints them for
  every spare and driver type. Every change is timed again before tape-out.
- A spare flip-flop has its clock pin tied low and is on no scan chain. A
  change that uses one wires its clock pin to the nearest leaf net of its
  domain (the distances to the nearest clock driver are in the table
  above), times that leaf again, takes a reset through a spare AND2 on its
  D if it needs one, and either stitches it into its domain's chain beside
  its nearest register or leaves it out of scan. Stitched in, the chain grows by one and its
  inversion flips (section 5).
- The change may touch V1 and M2 to M6 in the partition, and V1 and M2 to
  M7 at the top, where only M7 runs over a partition. It leaves the cell
  layers (M1 shapes, V0 and below), the M7 supply straps and M8 and M9 as
  they are. A fix inside the partition changes all four copies, and a fix of
  the block changes both instances on the chip.
- The kit has no antenna rules, so the block's sign-off has no antenna
  check; the chip's own antenna check applies to a change.

10 AXI handshake outputs at the AXI reset
=========================================

The five AXI handshake outputs (``axi_awready``, ``axi_wready``,
``axi_bvalid``, ``axi_arready``, ``axi_rvalid``) take the AXI reset from a
reset synchronizer of their own, ``u_reset_axi_port``, which loads only the
five output gates and the readies. The readies also wait for the register
domain's synchronizer ``u_reset_axi`` (Hase-GBX specification, section 9.1).

- At the assertion of ``rst_axi_n`` both flip-flops of
  ``u_reset_axi_port`` clear without a clock, and the five outputs are low
  within 394 ps of the pin at SS. The first request after the release is
  accepted at the third rising edge of ``clk_axi``.
- The fall at SS is held to that bound by a timing check of its own,
  ``make axi-reset-bound``, which reads ``constraints/handshake_reset.sdc``
  after the functional constraints in a timing run with clear arcs on, on
  the routed top. The bound stays out of the functional constraints,
  because sign-off times them with clear arcs off, where no path runs from
  ``rst_axi_n`` to the five ports. On the tops handed over the slowest
  output falls as below (hase_gbx signoff 23, the check's report of each
  build); the check reports FF beside SS, and bounds SS only.

  ============== ======================= ========== ==========
  Build          Slowest output          SS (ps)    FF (ps)
  ============== ======================= ========== ==========
  Base grade     ``axi_wready``          388.5      184.7
  Speed grade    ``axi_wready``          337.4      161.4
  Compact        ``axi_wready``          387.1      184.6
  Low-power      ``axi_arready``         380.1      180.5
  ============== ======================= ========== ==========

- The master must take ``rst_axi_n`` too. A transfer in flight at the
  assertion is lost at both ends.
- A timer with preset and clear arcs off, the usual default, sees only
  clocked paths at the five ports. With them on it also sees paths from
  ``rst_axi_n`` through the clear pins of ``u_reset_axi_port.stage1_q`` and
  ``u_reset_axi_port.stage2_q`` to the five ports, and through those of
  ``u_reset_axi`` to the three readies. Without the bound of the check they
  are unconstrained, because ``rst_axi_n`` has no input delay. A chip that
  gives ``rst_axi_n`` an input delay must add a false path through those
  clear pins.

11 Known limitations
====================

The checks of the block have the known weaknesses below, each measured or
reasoned. None of them hides a failure that is known.

- Flat timing extracts with one set of RC rules for both corners and
  without crosstalk, and the top's constraints take each chip port's
  reference register from all registers, which in the flat run include the
  partitions'.
- The power and activity runs simulate without delays, so glitches are
  missing from every payload, and nets that stay unknown over a whole
  window count as still. The virus's XOR targets are set from the final
  netlist, so a new synthesis needs ``python3 model/virus.py`` again.
- Sign-off draws a partition's current on the centre line of the instance,
  and the flat IR check adds one top value per partition.
- Sign-off's drop check run alone (``--only ir``) counts the partitions at
  zero power; only a whole run counts them.
- The memory BIST does not target coupling between cells of different rows,
  read or write disturb, retention or the write mask, and the memory models
  inject none of these. The bench and the sign-off simulate without delays,
  so a memory's write-to-read timing is not exercised (design review R19).
- The partition's start after a host reset that stopped its line checker
  in mid-read is simulated at the nominal clocks only (design review R16).
- The ECO keeps every next-state cone that random simulation finds equal to
  the released one. Sign-off's equivalence checks prove the result, so a
  wrong choice would fail there rather than pass unseen (design review R21).
- In the speed grade's top a VSS strap overlaps the east end of each
  partition's VSS pins by 0.082 um and is joined there by small vias that
  carry no feed point (25 an instance), so the partition's own drop is
  slightly pessimistic. The other builds' tops have no such overlap (the
  top's floorplan check in hase_gbx signoff 23 and 25).
- The top's floorplan, bump and feed-point bad cases need the partition's
  views, so they run in ``make signoff``, not in CI.
- The spare plan's delays are estimates from the kit's Liberty tables and an
  Elmore wire, not a timed change. By them a swap at the farthest group
  meets setup on both levels' worst paths with a straight wire, but not in
  the partition with a 1.5 times detour (25.1 ps short), and an added gate
  at 25 um does not on either level (31.6 and 7.2 ps short); such a fix must
  take a nearer group (design review R26).
- A spare flip-flop can lie up to 30.2 um (partition) and 60.6 um (top)
  from the nearest clock driver (section 9), and its clock wire is not
  planned (design review R28).
- The spare check judges each tie net's cells and fanout, not its routed
  topology (design review R33), and no test pattern generation has been
  run, so the spare flip-flops outside the chains are not shown to cost no
  coverage.
- The scan checks take spare flip-flops by their name prefix; a register of
  the design named with that prefix would be excused from the chains too.
- Sign-off's frozen check counts each new V1 via as an M1 change, since the
  via's bottom enclosure is M1, so the ECO 3 configuration does not hold
  M1; the project's own layer comparison of the two GDS files stands in and
  shows the M1 mask unchanged (design review R46).
- The benches run without delays, so the fall of the AXI outputs after
  ``rst_axi_n``, the window in which the master and the block can disagree
  on a handshake at the assertion and a reset pulse shorter than one
  ``clk_axi`` cycle are given by the timer and by reasoning, not simulated
  (design review R35, R42, R44). The fall is timed by its own check
  (section 10).
- A clock that breaks the rule of section 3.3 is outside what the block
  supports, and no check covers it.
- The hold of a CONTROL write (Hase-GBX interface, section 6.5) and the
  other latencies of the exchanges with the register block were measured in
  the simulator without delays. A synchronizer that resolves one cycle late
  lengthens them by up to a cycle for each crossing.
- The AXI reset bench samples the outputs once a cycle, at the falling edge
  of ``clk_axi``, and its bad netlist takes the reset from ``axi_awready``
  alone. The input of ``port_live`` from ``u_reset_axi_port`` is held by
  ``scan_mode`` in test and cannot be tested by scan (design review R45).
- The power recovery of release 1.4 judges each resize on the pins of the
  cell and of its drivers, and each removed buffer on its merged net. A
  slower edge that carries past the next stage is caught only by the
  whole-level check before routing and by sign-off (design review R51).
- Flat hold at FF keeps its least margin from a chip input into a
  register of the top: +4.2 ps on the base grade, +11.8 ps on the speed
  grade, +6.3 ps on the compact derivative and +6.7 ps on the low-power
  release (hase_gbx signoff 23).
- The delay cell ``HB1xp67`` that serves as hold buffer in release 1.4
  comes from the kit's xp cells, which the layout's own repair never uses.
  It is placed, routed and checked by sign-off like every cell, but has no
  history in the project's earlier releases (design review R55).
- The goal for rerouted nets allows 1.4 times the nets that the ECO 4 stage
  routes, set from what sign-off counted on two trials, not from a model of
  the router.
- The clock tree trial of release 1.4 was judged at the clock tree stage on
  placement estimates and was not routed.

- The Gray pointer's check takes the spread between the bits' late
  arrivals at SS and at FF; a late arrival of one bit against an early one
  of another is not computed (design review R69). The synchronizers' MTBF
  is not checked in any build, because the PDK gives no metastability data
  (R70).
- The compact derivative's placed-density bars are averages over the core;
  no bar holds a region such as the neck between the partition's memory
  rows or a lane band of the top's west column (design review R92). Its
  host input hold buffers and memory-input hold buffers are those of
  release 1.3's constraints and tree (R90, R91).
- The compact derivative's worst flat drop, 2.048% at the north of
  ``u_lane0``, leaves 0.35% of the 2.4% share, the least of the three
  builds (R87).
- The low-power release's fill mark keeps release 1.3's latency at three,
  four and six staging entries only; at five the inner-FEC start would
  move one host cycle later (design review L10). The release is built at
  three.
- The low-power release's bench checks (start count, fill mark, staging,
  margins, parity) are read at the ports on the RTL; on the final netlists
  the locked testbench runs in sign-off, not these checks. Their windows
  were measured on release 1.3's RTL and on bad copies, not derived from
  the specification.
- The low-power release keeps less hold after its repairs (5 ps of margin
  after routing at both levels): the partition's sign-off hold at FF is
  +3.9 ps in the shift mode, and flat hold at FF +3.95 ps, from a chip
  input into the top. Its virus payload is derived on its own partition
  netlist, and the staging's activity target of 0.59 toggles a host cycle
  was kept rather than derived again for three entries.

- The fall of the AXI handshake outputs at an AXI reset is bounded by an
  own check on the routed top, not timed by any layout stage, since the
  path runs through a synchronizer's clear arc. On release 1.8's tops it
  keeps 5.5 ps of the 394 ps on the base grade, 6.9 ps on the compact
  derivative, 13.9 ps on the low-power release and 56.6 ps on the speed
  grade (hase_gbx signoff 23).

12 Speed grade
==============

The speed grade is the same block with both functional clocks 15% faster
(Hase-GBX specification, section 13.7). It has release 1.4's outline, pins,
pin order, ports and bump plan, so either grade drops into the same chip
floorplan, and the chip team changes only the timing views and the
constraints between the grades: the Liberty views, the netlists, the SPEF
and the SDC files of the grade's hand-off, not the LEF, the GDS footprint
or the bumps. ``make handoff`` writes the grade's views under
``build/handoff_eco5_speed/``. The abstract of each level of the grade
equals the base grade's in outline and every pin: the top's sign-off holds
each build's top to its shipped top's pins, and ``make handoff-shipped``
compares the shipped abstracts of the two grades.

The grade's clocks are given below. Scan shift stays at 5.0 ns, and the
port budgets of section 3.2 stay in picoseconds.

========== =============== =============== ==================================
Clock      Base (ns)       Grade (ns)      Relation
========== =============== =============== ==================================
clk_host   0.9035          0.7856          reference of the host lanes
clk_line   0.8462          0.7358          363:340 of ``clk_host``
clk_axi    1.6924          1.4716          ``clk_line`` divided by two
========== =============== =============== ==================================

Every crossing and raw reset is bounded by one line period, 735.8 ps, at
the grade. The chip must hold the period of ``clk_axi`` at 1.4716 ns or more
for a grade part.

The partition's clock insertion delays from its timing views are below, in
ps, at the smallest input transition of each view (earliest to latest
register). The top's tree reaches each partition's clock pins early by them,
as in the base grade.

============ ================ ================ ================ ================
Corner       clk_host, base   clk_host, grade  clk_line, base   clk_line, grade
============ ================ ================ ================ ================
SS           216.8 to 274.3   221.9 to 271.5   134.4 to 178.6   121.5 to 157.3
TT           154.8 to 196.9   158.1 to 195.0   96.9 to 127.2    88.5 to 116.8
FF           120.4 to 154.6   122.9 to 152.9   75.9 to 98.4     69.7 to 94.8
============ ================ ================ ================ ================

The grade's figures beside the base grade's are below, from hase_gbx
signoff 23, the ``make signoff`` run that signed off every build (the base
grade's partition under its top's feed points from hase_gbx signoff 25).
Power is at TT over the virus window; the register files count with their
stated power, so every figure that includes them is an estimate.

=================================== ================ ================
Figure                              Base grade       Speed grade
=================================== ================ ================
Partition setup at SS (ps)          +75.7            +165.1
Partition hold at FF (ps)           +8.5             +13.4
Top setup at SS (ps)                +64.7            +99.2
Top hold at FF (ps)                 +7.0             +13.5
Flat setup at SS / hold at FF (ps)  +41.3 / +4.2     +105.8 / +11.8
Partition power at sign-off (mW)    38.40            42.42
Block power at sign-off (mW)        234.6            263.7
Standard cells at the virus (mW)    123.411          152.548
Idle standard cells (mW)            3.667 (2.97%)    5.472 (3.59%)
Partition IR, VDD / VSS             0.209 / 0.220%   0.204 / 0.259%
Top IR, VDD / VSS                   1.079 / 1.551%   1.293 / 1.713%
Flat IR (at 1.25 times)             1.771% (2.213%)  1.972% (2.465%)
SLVT share of cells                 0.23%            1.24%
=================================== ================ ================

For the chip's power budget a grade part draws about 24% more standard-cell
power than a base part and about 12% more in all, the memories at their
stated power. The flat drop stays within
its 2.4% at the virus and 3% at 1.25 times, with the base grade's grid and
bumps.

13 Compact derivative
=====================

The compact derivative is the same block at the base grade's clocks in a
smaller outline (Hase-GBX specification, section 13.8), for a chip with
less room for the port. Its function, clocks, port budgets, scan ports,
register map and BIST are those of the base grade. Its ports and the order of
the pins along each edge are release 1.4's, so the chip's routing to the
SerDes and the AXI controller keeps its order, while the outline, the pin
positions and the bump map are new. ``make handoff`` writes its views under
``build/handoff_eco5_compact/``. Each level's abstract has release 1.4's
pins on the same edges in the same order: ``make handoff-shipped`` holds
the shipped abstracts to release 1.4's, and the top's sign-off holds the
new top to the shipped one.

The outlines of the three builds are below. The partitions stack against
the east edge as in release 1.4, ``u_lane0`` at the north.

================================ ================== ================== ==================
Figure                           Base grade         Speed grade        Compact derivative
================================ ================== ================== ==================
Die (um)                         159.894 x 317.520  159.894 x 317.520  153.144 x 289.170
Die (um2)                        50,769.5           50,769.5           44,284.7
Partition (um)                   106.164 x 72.090   106.164 x 72.090   102.870 x 65.070
Partition (um2)                  7,653.4            7,653.4            6,693.8
Partitions at x (um)             47.250             47.466             43.794
Channels between partitions (um) 8.166              8.166              8.082
East line-port strip (um)        3.240              3.024              3.240
================================ ================== ================== ==================

The pins keep their layers and shapes, and their positions along each
edge follow release 1.4's between the corner keep-outs and the partitions'
edges, each on a track of its layer. The span of each edge is below, in um
along the edge from the die's origin; the order within each span is that of
section 2.

=============== ================= ======================== ========================
Level and edge  Pins              Release 1.4              Compact derivative
=============== ================= ======================== ========================
top, west       770 (M4, M6)      28.428 to 290.988        25.884 to 265.020
top, east       770 (M6, M4)      7.440 to 296.976         6.928 to 270.416
top, south      151 (M5)          2.268 to 46.188          2.268 to 42.732
lane, west      222 (M4, M6)      2.028 to 69.996          2.028 to 62.988
lane, east      197 (M4, M6)      2.028 to 67.692          2.028 to 60.924
=============== ================= ======================== ========================

The bump grid keeps its 50 um pitch from the die's origin and its
alternation of nets (section 4.1). The derivative's die holds four columns
(x = 0, 50, 100 and 150 um) and six rows (y = 0 to 250 um), 24 bumps, 12 a
net against 14; the row at y = 300 um falls outside the shorter die. The
bumps at x = 150 um overhang the east edge by 4.86 um.

The partition's clock insertion delays from its timing views are below, in
ps, at the smallest input transition of each view (earliest to latest
register), beside release 1.4's. The top's tree reaches each partition's
clock pins early by them.

======== ================ ================ ================ ================
Corner   clk_host, 1.4    clk_host, comp.  clk_line, 1.4    clk_line, comp.
======== ================ ================ ================ ================
SS       216.8 to 274.3   183.9 to 239.3   134.4 to 178.6   131.9 to 167.4
TT       154.8 to 196.9   132.3 to 172.7   96.9 to 127.2    95.7 to 119.3
FF       120.4 to 154.6   103.3 to 136.3   75.9 to 98.4     75.2 to 93.2
======== ================ ================ ================ ================

The derivative's figures beside the other two builds' are below, from
hase_gbx signoff 23, the ``make signoff`` run that signed off every build
(the base grade's partition under its top's feed points from hase_gbx
signoff 25). Power is at TT over the virus window; the register files
count with their stated power, so every figure that includes them is an
estimate.

=================================== ================ ================ ================
Figure                              Base grade       Speed grade      Compact
=================================== ================ ================ ================
Partition setup at SS (ps)          +75.7            +165.1           +102.2
Partition hold at FF (ps)           +8.5             +13.4            +11.6
Top setup at SS (ps)                +64.7            +99.2            +125.4
Top hold at FF (ps)                 +7.0             +13.5            +11.4
Flat setup at SS / hold at FF (ps)  +41.3 / +4.2     +105.8 / +11.8   +88.0 / +6.3
Partition power at sign-off (mW)    38.40            42.42            38.64
Block power at sign-off (mW)        234.6            263.7            241.0
Standard cells at the virus (mW)    123.411          152.548          129.558
Idle standard cells (mW)            3.667 (2.97%)    5.472 (3.59%)    4.710 (3.64%)
Partition IR, VDD / VSS             0.209 / 0.220%   0.204 / 0.259%   0.209 / 0.219%
Top IR, VDD / VSS                   1.079 / 1.551%   1.293 / 1.713%   1.841 / 1.773%
Flat IR (at 1.25 times)             1.771% (2.213%)  1.972% (2.465%)  2.050% (2.563%)
SLVT share of cells                 0.23%            1.24%            0.55%
Gray pointer spread, SS / FF (ps)   23.8 / 10.7      19.1 / 8.0       28.2 / 12.1
=================================== ================ ================ ================

The derivative's worst flat drop is on VDD at the north of ``u_lane0``,
which has no bump row above it since the die is shorter (the maps
hase_gbx_ir_vdd_eco5_compact.png and flat_ir_vdd_eco5_compact.png in
doc/images, drawn by ``make eco5-ir-maps BUILD=compact`` from hase_gbx
signoff 23). It stays
within the 2.4% at the virus and 3% at 1.25 times with release 1.4's
grid.

For a compact part the chip team changes the footprint (outline, pin
positions and the partition's place), the bump map of the block's area,
the LEF abstract, the GDS and the timing views: the Liberty views, the
netlists, the SPEF and the SDC files of the derivative's hand-off. The
ports, the pin order on each edge, the clocks, the register map, the
scan chains' ports and the BIST sequence stay as in the base grade.

14 Low-power release
====================

The low-power release is a drop-in for the base grade with less
standard-cell power (Hase-GBX specification, section 13.9). It is the base
grade's function at the base clocks with three staging entries in place of
six in the partition, laid out anew from synthesis to GDS at both levels.
The top's die, ports, pin positions, pin order and bump map are release
1.4's, so the chip's footprint, routing and bumps do not change. ``make handoff`` writes
its views under ``build/handoff_eco5_lp/``. ``make handoff-shipped`` holds
the shipped top's abstract to release 1.4's outline and pins and the
partition's abstract to release 1.4's pin order, and the top's sign-off
holds the new top to the shipped one.

The port's host-to-line latency is the base grade's in both modes. Word 0
leaves the line port 66.22 to 67.07 host cycles after its marker in the
inner-FEC mode and 61.37 in bypass, on the testbench's clock phases. The
lanes report filled later in the inner-FEC mode (26 pairs in place of 24),
which the register map does not show, and the elastic buffer runs 8 to 12
slots fuller, far within its marks. The register map, scan ports, BIST
sequence and clocks stay as in the base grade, and the scan chains inside
each partition are shorter (1,341 flip-flops on each ``clk_host`` chain in
place of about 1,728).

Inside the footprint the partitions are smaller and stand where each
lane's host and line pins stay level with them. The table below gives the
outlines.

================================ ================== ==================
Figure                           Base grade         Low-power release
================================ ================== ==================
Die (um)                         159.894 x 317.520  159.894 x 317.520
Partition (um)                   106.164 x 72.090   102.276 x 69.660
Partition (um2)                  7,653.4            7,124.5
Partitions at x (um)             47.250             51.138
Channels between partitions (um) 8.166              9.828
East line-port strip (um)        3.240              3.240
================================ ================== ==================

The partition's clock insertion delays from its timing views are below, in
ps, at the smallest input transition of each view (earliest to latest
register), beside release 1.4's. The top's tree reaches each partition's
clock pins early by them, so a chip that reads the block through its
timing views takes the release's views.

======== ================ ================ ================ ================
Corner   clk_host, 1.4    clk_host, 1.7    clk_line, 1.4    clk_line, 1.7
======== ================ ================ ================ ================
SS       216.8 to 274.3   236.2 to 300.8   134.4 to 178.6   145.1 to 184.2
TT       154.8 to 196.9   167.4 to 211.2   96.9 to 127.2    105.3 to 136.7
FF       120.4 to 154.6   128.3 to 161.2   75.9 to 98.4     83.1 to 111.2
======== ================ ================ ================ ================

The release's figures beside the base grade's are below, from hase_gbx
signoff 23, the ``make signoff`` run that signed off every build (the base
grade's partition under its top's feed points from hase_gbx signoff 25).
Power is at TT over the virus window; the register files count with their
stated power, so every figure that includes them is an estimate.

=================================== ================ ================
Figure                              Base grade       Low-power
=================================== ================ ================
Partition setup at SS (ps)          +75.7            +86.1
Partition hold at FF (ps)           +8.5             +3.9
Top setup at SS (ps)                +64.7            +66.3
Top hold at FF (ps)                 +7.0             +4.6
Flat setup at SS / hold at FF (ps)  +41.3 / +4.2     +56.0 / +6.7
Partition power at sign-off (mW)    38.40            36.17
Block power at sign-off (mW)        234.6            225.5
Standard cells at the virus (mW)    123.411          114.234
Idle standard cells (mW)            3.667 (2.97%)    3.946 (3.45%)
Partition IR, VDD / VSS             0.209 / 0.220%   0.167 / 0.210%
Top IR, VDD / VSS                   1.079 / 1.551%   1.358 / 1.325%
Flat IR (at 1.25 times)             1.771% (2.213%)  1.534% (1.918%)
SLVT share of cells                 0.23%            0.26%
Gray pointer spread, SS / FF (ps)   23.8 / 10.7      3.7 / 1.6
=================================== ================ ================

For the low-power release the chip team changes the timing and power
views: the Liberty views, the netlists, the SPEF and the SDC files of the
release's hand-off, and the GDS. Nothing in the footprint changes: the
outline, the pins, the bump map, the LEF abstract's pins and obstructions,
the register map and the scan ports are release 1.4's.

15 Release 1.8
==============

Release 1.8 is ECO 5 on every build: the top's resets and control crossing
repaired (Hase-GBX specification, sections 3.2, 8.2 and 9.1), and a new top
laid out for each build on its routed partition, in the footprint of the
shipped top. For the chip team:

- The partitions and their views are unchanged. Each build's top keeps its
  die, ports, pin positions, pin order and bump map, which the top's
  sign-off holds against the shipped top's routed layout. The chip takes
  the new top's netlists, timing views, SPEF and constraints from ``make
  handoff`` (``build/handoff_eco5_BUILD/``); its LEF and GDS footprint are
  the shipped ones.
- The register map, scan ports, BIST sequence, clocks and latency are
  unchanged. What the resets and CONTROL writes do is given in the Hase-GBX
  interface, sections 2.2, 5.1, 6.1, 6.2 and 6.5: an AXI reset takes the
  lanes down while it is held, a CONTROL write can be held for a few
  ``clk_axi`` cycles while the last value is on its way, and a reset of any
  width on any pin is served as one of any length.
- The clocks keep the rule of section 3.3 around each reset.
- The top has five more reset synchronizers, whose flip-flops with an
  asynchronous clear stay out of the scan chains as the others do, and
  three plain retiming synchronizers and a few flip-flops in lane control,
  which join the chains (chain 19, on ``clk_axi``, holds 207 flip-flops).

The top's figures of each build, from hase_gbx signoff 23, are in the
Hase-GBX release notes, section 1; the base grade's partition was signed
off under its new top in hase_gbx signoff 25.

16 Open items
=============

The block is signed off at both levels in all four builds. The items
below stay open.

- The base grade's standard cells take 123.411 mW at the virus against
  the target of 118.8 mW, which the power recovery in place on its
  layouts did not reach (Hase-GBX specification, section 13.6). The
  low-power release meets the target with three staging entries
  (section 14).
- No known-answer codeword from the line standard itself was available, so
  the inner code is checked against the specification's own definition only.
- Ten mutants of the RTL (five of the partition, five of the top) survive
  the testbench. Each was shown by reasoning, or by identical traces at the
  ports, to make no difference that a port can show.
