=========================
Hase-GBX interface
=========================

1 Design
========

``hase_gbx`` takes the four host lanes of one 800G port on ``clk_host``,
sends four line lanes on ``clk_line`` and is controlled by an AXI4-Lite slave
on ``clk_axi``. Four copies of the hardened partition ``hase_lane``
(``u_lane0`` to ``u_lane3``) each carry one lane, and the top holds lane
alignment, deskew, the pad scheduler, lane control, the registers and the
memory BIST controller. The data formats and the frame are those of the
Hase-GBX specification, sections 2, 4 and 5.

The port groups and the die edge that carries each are listed below.

================ ========================================================= =====
Group            Ports                                                     Edge
================ ========================================================= =====
host lanes       ``host_data_0`` to ``host_data_3``, ``clk_host``,         west
                 ``rst_host_n``
line lanes       ``line_data_0`` to ``line_data_3``, ``clk_line``,         east
                 ``rst_line_n``
register port    ``axi_*``, ``clk_axi``, ``rst_axi_n``                     south
test             ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``     south
================ ========================================================= =====

2 Clocks and resets
===================

2.1 Clocks
----------

The clocks at the ports are below. In ``shift`` every clock port runs at
5.0 ns.

========== =========== ====================================================
Port       Period (ns) Relation
========== =========== ====================================================
clk_host   0.9035      reference of the host lanes
clk_line   0.8462      exactly 363:340 of ``clk_host`` in frequency, any
                       phase, and exactly the ``clk_host`` frequency in
                       bypass
clk_axi    1.6924      ``clk_line`` divided by two in the chip, used as
                       asynchronous to both other clocks
========== =========== ====================================================

The chip changes ``clk_line`` for bypass only while every lane is disabled,
and the change must be free of glitches. ``clk_axi`` slows with it.

2.2 Resets
----------

Each reset port is active low. It is asserted asynchronously and released
through a two-stage synchronizer in the top, so the domain's registers see
the reset released from the third rising edge of its clock after the port
rises. A reset may be asserted for any length of time. Its clock must run for
at least 16 cycles after the assertion and whenever the reset is released,
and at power-on every clock runs those 16 cycles before any reset is
released. In scan mode the synchronizers hold every reset inactive. What each
reset does inside the block is given in the Hase-GBX specification,
section 3.2.

The state of the outputs while each reset is asserted alone is below.

============ ==================================================================
Reset        Outputs
============ ==================================================================
rst_host_n   Lane control takes every lane down, and ``line_data_N`` of every
             lane is zero within 16 ``clk_line`` cycles of the assertion
             (5 measured). The register port keeps working.
rst_line_n   ``line_data_N`` of every lane is zero from the first or second
             rising edge of ``clk_line`` after the assertion and stays zero
             until the lanes' new start, however short the reset. The
             register port keeps working.
rst_axi_n    ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``
             and ``axi_rvalid`` are low from the assertion, without a clock,
             within 394 ps at SS.
             ``axi_bresp``, ``axi_rdata``, ``axi_rresp`` and ``axi_irq`` are
             zero from the first rising edge of ``clk_axi``. CONTROL returns
             to zero, and the host domain's copy of it is cleared at the
             third rising edge of ``clk_host`` after the assertion. Every
             lane goes down while the reset is held, and ``line_data_N`` of
             every lane is zero about nine ``clk_line`` cycles after the
             assertion (typical, 8 to 10 measured).
============ ==================================================================

The five handshake outputs take the AXI reset from a reset synchronizer of
their own, whose two flip-flops clear asynchronously with ``rst_axi_n``. The
fall at the assertion goes through their clear arc and carries no port
budget. The functional constraints are timed with clear arcs off, so the
394 ps bound is held by a timing check of its own with clear arcs on
(Hase-GBX specification, section 9.1). From the release on, the outputs are
clocked data of ``clk_axi``.

3 Ports of hase_gbx
===================

3.1 Port list
-------------

Every port of the top is listed below. Widths are in bits, and the reset value
is the value of an output while the reset of its clock is asserted.

=============== ==== ===== ========= ======= =========================================
Port            Dir  Width Clock     Reset   Meaning
=============== ==== ===== ========= ======= =========================================
clk_host        in   1     n/a       n/a     host clock
rst_host_n      in   1     async     n/a     host domain reset, active low
clk_line        in   1     n/a       n/a     line clock
rst_line_n      in   1     async     n/a     line domain reset, active low
clk_axi         in   1     n/a       n/a     register clock
rst_axi_n       in   1     async     n/a     register domain reset, active low
host_data_0     in   192   clk_host  n/a     host lane 0, one word every cycle,
                                             bit 0 first in time, any bit offset
host_data_1     in   192   clk_host  n/a     host lane 1
host_data_2     in   192   clk_host  n/a     host lane 2
host_data_3     in   192   clk_host  n/a     host lane 3
line_data_0     out  192   clk_line  0       line lane 0, one word every cycle,
                                             bit 0 first in time
line_data_1     out  192   clk_line  0       line lane 1
line_data_2     out  192   clk_line  0       line lane 2
line_data_3     out  192   clk_line  0       line lane 3
axi_awvalid     in   1     clk_axi   n/a     write address valid
axi_awready     out  1     clk_axi   0       write address ready, low from the
                                             assertion of ``rst_axi_n``
axi_awaddr      in   12    clk_axi   n/a     write byte address, bits [1:0]
                                             ignored
axi_wvalid      in   1     clk_axi   n/a     write data valid
axi_wready      out  1     clk_axi   0       write data ready, low from the
                                             assertion of ``rst_axi_n``
axi_wdata       in   32    clk_axi   n/a     write data
axi_wstrb       in   4     clk_axi   n/a     write strobe, bit k for
                                             ``axi_wdata[8k+7:8k]``
axi_bvalid      out  1     clk_axi   0       write response valid, low from the
                                             assertion of ``rst_axi_n``
axi_bready      in   1     clk_axi   n/a     write response ready
axi_bresp       out  2     clk_axi   0       write response, 2'b00 OKAY or
                                             2'b10 SLVERR
axi_arvalid     in   1     clk_axi   n/a     read address valid
axi_arready     out  1     clk_axi   0       read address ready, low from the
                                             assertion of ``rst_axi_n``
axi_araddr      in   12    clk_axi   n/a     read byte address, bits [1:0]
                                             ignored
axi_rvalid      out  1     clk_axi   0       read data valid, low from the
                                             assertion of ``rst_axi_n``
axi_rready      in   1     clk_axi   n/a     read data ready
axi_rdata       out  32    clk_axi   0       read data
axi_rresp       out  2     clk_axi   0       read response, 2'b00 OKAY or
                                             2'b10 SLVERR
axi_irq         out  1     clk_axi   0       interrupt, active high level
scan_en         in   1     shift     n/a     scan shift enable and test enable
                                             of every clock gate, 0 in ``func``
scan_mode       in   1     shift     n/a     holds the reset synchronizers
                                             inactive, 0 in ``func``
scan_in         in   20    shift     n/a     scan chain inputs (section 8),
                                             unread in the RTL
scan_out        out  20    shift     0       scan chain outputs (section 8),
                                             tied low in the RTL
=============== ==== ===== ========= ======= =========================================

The block has no AxPROT inputs and checks no protection.

3.2 Timing budgets
------------------

The budgets of the top's ports are below. Each delay is counted from the mean
arrival of the clock at the block's registers, so the insertion delay of the
clock tree is not charged to the port, while skew about the mean is. Minimum
delays are zero. The last column is what remains inside the block after the
25 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 10 10 10

   * - Ports
     - Mode
     - Clock
     - Input (ps)
     - Output (ps)
     - Inside (ps)
   * - ``host_data_N``
     - func
     - clk_host
     - 360
     -
     - 518.5
   * - ``line_data_N``
     - func
     - clk_line
     -
     - 340
     - 481.2
   * - AXI inputs
     - func
     - clk_axi
     - 930
     -
     - 737.4
   * - AXI outputs and ``axi_irq``
     - func
     - clk_axi
     -
     - 930
     - 737.4
   * - ``scan_in``
     - shift
     - chain's clock
     - 2,000
     -
     - 2,975
   * - ``scan_out``
     - shift
     - chain's clock
     -
     - 2,000
     - 2,975

For a host input the remainder is the path from the port to the first
register (903.5 - 360 - 25 ps), and for a line output the path from the clock
to the port (846.2 - 340 - 25 ps). In ``shift`` every other port, the resets
included, gets the same 2.0 ns each way. ``scan_en`` and ``scan_mode`` are
held at 0 in ``func`` and at 1 in ``shift``, so they are static in both modes.
In ``func`` the scan ports carry no data and are bounded at a tenth of their
chain's clock period each way. Each reset port is bounded to the synchronizers
that it feeds by one line period (846.2 ps) and has no hold check. Hold is
checked against the same budgets with the 8 ps hold uncertainty at SS and FF.

4 Lanes
=======

4.1 Host lanes
--------------

Each host lane carries one 192-bit word in every ``clk_host`` cycle, with its
own alignment marker every 1,360 words and any bit offset from 0 to 191. The
lanes may be skewed against each other by up to 64 words, and a marker may
carry up to three bit errors (Hase-GBX specification, section 4). The input of
a disabled lane is ignored.

4.2 Line lanes
--------------

Each line lane carries one 192-bit word in every ``clk_line`` cycle, in the
frame of the Hase-GBX specification, section 5.6. In the inner-FEC mode a
frame is 363 line words, the last with the pad slot in slot 2. In bypass
every line word is one interleaved host word. A line lane is zero while its
lane is disabled or down, in bring-up until the common start, and in memory
BIST. Once the port runs, the marker words of every enabled lane leave in the
same ``clk_line`` cycle, and every lane has the same host-to-line latency.

5 AXI4-Lite
===========

5.1 Transfers
-------------

The slave takes one write and one read at a time, and the write and read
channels are independent of each other.

- ``axi_awready`` is high while the slave holds no write address and no write
  response is waiting, and ``axi_wready`` is high while it holds no write data
  and no write response is waiting. The address and the data may therefore
  come in either order or in the same cycle.
- The write is performed at the rising edge of ``clk_axi`` after the one that
  completes the second of the two handshakes, and ``axi_bvalid`` rises at
  that edge. ``axi_awready`` and ``axi_wready`` stay low from their handshake
  while ``axi_bvalid`` is high and rise at the edge that completes the
  response handshake.
- A write to CONTROL is the exception. While lane control has not yet taken
  the last CONTROL value sent to it, the write is held. Its address and data
  have been taken, and ``axi_awready``, ``axi_wready`` and ``axi_bvalid``
  stay low. It is performed, and ``axi_bvalid`` rises, once the register
  block has seen that value taken (section 6.5).
- ``axi_arready`` is high while the slave holds no read address and no read
  response is waiting. The register is sampled at the edge after the one that
  completes the read address handshake, and ``axi_rvalid`` rises at that edge
  with the data. ``axi_arready`` stays low while ``axi_rvalid`` is high and
  rises at the edge that completes the read response handshake.
- ``axi_bresp``, ``axi_rdata`` and ``axi_rresp`` are held while their valid
  is high. While it is low they keep the last response, which carries no
  meaning.

A read whose address handshake completes before the edge at which a write is
performed returns the value from before the write. A read whose address
handshake completes at that edge or later returns the written value, whether
or not the write response has been taken. A read whose address handshake
completes at the same edge as the last handshake of a write therefore returns
the value from before the write, and a read of CONTROL returns a held
write's value only from the edge at which the write is performed.

5.2 Responses
-------------

Every response is OKAY (2'b00) or SLVERR (2'b10). A write that is refused
leaves every register as it was. The responses are below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Access
     - Response
   * - Read of a mapped register (BIST_CONTROL reads as zero)
     - OKAY
   * - Read of an unmapped address, which returns zero
     - SLVERR
   * - Write to CONTROL, IRQ_STATUS, IRQ_ENABLE or BIST_CONTROL that is not
       refused
     - OKAY
   * - Write refused under section 6.5
     - SLVERR
   * - Write to a read-only register or an unmapped address
     - SLVERR

Addresses from 12'h02C to 12'hFFC are unmapped. Bits [1:0] of every address
are ignored, so 12'h005 is CONTROL.

5.3 Write strobes
-----------------

Byte lanes whose strobe is low keep their old value. The rules of section 6.5
are applied to the value that the write would leave, so a write to CONTROL
that does not strobe byte 1 never changes BYPASS. A write to IRQ_STATUS clears
only set bits in strobed bytes, and START is written only if byte 0 is
strobed. A write with no strobe set changes nothing and answers as the table
of section 5.2 gives.

5.4 Reset of the register port
------------------------------

While ``rst_axi_n`` is low, and until its synchronizers release the register
domain and the port, the five handshake outputs are low, so no handshake
completes on any channel whatever the master drives. A transfer that was in
progress at the assertion is dropped without a response. After ``rst_axi_n``
rises, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high from the
second rising edge of ``clk_axi``, so a request that is already waiting is
taken at the third edge and completed normally against the reset values.

The master must take ``rst_axi_n`` too, as AXI4-Lite requires of its reset.
The assertion is asynchronous, so a handshake at a ``clk_axi`` edge close to
it may be seen by the master and not by the block, and a transfer in flight
then is lost at both ends.

5.5 Interrupt
-------------

``axi_irq`` is driven from a register. It is high one ``clk_axi`` cycle after
any bit of IRQ_STATUS is set while its bit in IRQ_ENABLE is set, and low one
cycle after the last such pair is cleared. IRQ_STATUS bits are set whether or
not they are enabled.

6 Registers
===========

6.1 Register map
----------------

Every register is 32 bits wide on ``clk_axi``. The map is below.

======== ============== ================= ==============
Offset   Register       Access            Reset value
======== ============== ================= ==============
12'h000  ID             read-only         32'h4853_0001
12'h004  CONTROL        read-write        32'h0000_0000
12'h008  STATUS         read-only         32'h0000_0000
12'h00C  IRQ_STATUS     write 1 to clear  32'h0000_0000
12'h010  IRQ_ENABLE     read-write        32'h0000_0000
12'h014  DESKEW         read-only         32'h0000_0000
12'h018  LANE_ERRORS    read-only         32'h0000_0000
12'h01C  RESTART_COUNT  read-only         32'h0000_0000
12'h020  BIST_CONTROL   write-only        32'h0000_0000
12'h024  BIST_FAIL_TOP  read-only         32'h0000_0000
12'h028  BIST_FAIL_LANE read-only         32'h0000_0000
======== ============== ================= ==============

CONTROL, IRQ_STATUS and IRQ_ENABLE are held in the register block and reset
by ``rst_axi_n`` alone. Every other field is held in the host domain and
reaches the register block as a status snapshot through a request and
acknowledge handshake. While the host domain runs, the snapshot is refreshed
every four ``clk_axi`` cycles and lags the host state by 5 to 8 ``clk_axi``
cycles (typical). These fields return to zero with a host reset, including
LANE_ERRORS, RESTART_COUNT and the BIST results, and are kept through a line
or AXI reset. After ``rst_axi_n`` they read zero until the first snapshot
arrives. The register block also sees the host reset, through synchronizers
on ``clk_axi``. At the third rising edge of ``clk_axi`` after ``rst_host_n``
is asserted, these fields go from the last snapshot to zero in one step, and
they read zero from then until the first snapshot after its release. No read
returns a mix of old fields and zeros. A write of START performed after that
edge, up to the edge that takes the first snapshot after the release, gets
SLVERR, while CONTROL is written as usual, also right after an AXI reset. A
START accepted (OKAY) up to the third edge is dropped. No test starts after
the reset, however short the pulse on ``rst_host_n`` (simulated from 0.1 to
2.5 ``clk_host`` cycles), and a test that lane control had started before
the assertion ends with no result.

6.2 Fields
----------

The fields of every register are below. Bits that are not listed read as zero
and ignore writes, and a write of 1 to them is not an error.

============== ========== ============== ============= ===================================
Register       Bits       Field          Reset         Meaning
============== ========== ============== ============= ===================================
ID             [31:0]     ID             32'h4853_0001 identifier 16'h4853, version 1
CONTROL        [3:0]      LANE_ENABLE    0             bit i enables lane i, and the
                                                       enabled lanes run as one port
CONTROL        [8]        BYPASS         0             1 passes interleaved host words
                                                       with no parity and no pad
STATUS         [3:0]      LOCKED         0             bit i: lane i is enabled and
                                                       locked
STATUS         [4]        DESKEWED       0             the delays of the current
                                                       bring-up are set, cleared at a
                                                       restart or when the lanes go down
STATUS         [5]        RUNNING        0             lane control is in RUN
STATUS         [8]        BIST_BUSY      0             from an accepted START to the end
                                                       of the test
STATUS         [9]        BIST_DONE      0             the last test has ended, cleared
                                                       when the next test starts. It can
                                                       read 1 with BIST_BUSY for one
                                                       snapshot at the end of a test,
                                                       with the result valid.
STATUS         [10]       BIST_FAILED    0             the last test found a fault, valid
                                                       while BIST_DONE is 1
IRQ_STATUS     [0]        LOCK_LOST      0             a lane's loss of lock restarted
                                                       the port
IRQ_STATUS     [1]        SKEW_ERROR     0             deskew failed in two windows in a
                                                       row
IRQ_STATUS     [2]        BUFFER_ERROR   0             a lane's overflow or underflow
                                                       restarted the port
IRQ_STATUS     [3]        BIST_DONE      0             a test ended
IRQ_STATUS     [4]        PORT_UP        0             lane control entered RUN
IRQ_ENABLE     [4:0]      IRQ_ENABLE     0             bit k enables IRQ_STATUS bit k
                                                       onto ``axi_irq``
DESKEW         [8i+6:8i]  DELAY_i        0             delay of lane i in words (0 to
                                                       64), zero while DESKEWED is 0 and
                                                       for a disabled lane
LANE_ERRORS    [3:0]      OVERFLOW       0             bit i: lane i held an overflow
                                                       when the last restart began
LANE_ERRORS    [7:4]      UNDERFLOW      0             bit 4+i: lane i held an underflow
                                                       when the last restart began
RESTART_COUNT  [15:0]     RESTART_COUNT  0             restarts since ``rst_host_n``,
                                                       stops at 16'hFFFF
BIST_CONTROL   [0]        START          0             a write of 1 starts the memory
                                                       test, reads as 0
BIST_FAIL_TOP  [11:0]     DESKEW_FAIL    0             bit 3l+s: deskew memory of lane
                                                       l, slot s failed
BIST_FAIL_LANE [27:0]     LANE_FAIL      0             bit 7l+b: bit b of ``bist_fail``
                                                       of lane l (section 7.7)
============== ========== ============== ============= ===================================

An IRQ_STATUS bit is set by the event in the Meaning column and stays set
until software writes 1 to it. LOCK_LOST is set when an enabled lane loses
lock under the missed-marker rule of the Hase-GBX specification, section 4.3,
in DESKEW, FILL or RUN, and the port restarts for it. A lane that loses lock
in LOCK keeps searching and sets nothing, and a reset sets neither LOCK_LOST
nor BUFFER_ERROR. SKEW_ERROR is set once each time the skew error of
section 4.4 of that specification rises. BUFFER_ERROR is set when an enabled
lane's error flags leave zero in FILL or RUN and the port restarts for it.

An IRQ_STATUS bit is set one ``clk_axi`` cycle after STATUS shows the snapshot
that carries its event. Events wait in the host domain until the register
block has acknowledged a snapshot that carries them, and only a host reset
clears them.

An AXI reset clears IRQ_STATUS. An event counts as taken before the reset
when the register block has taken the snapshot that carries it at a rising
edge of ``clk_axi`` before the assertion of ``rst_axi_n``, the last edge
included, although the bit of an event taken at that edge would be set only
at the first edge in reset. The reset clears these events with IRQ_STATUS,
like any bit set before the assertion. The waiting events are kept, so every
event not yet taken at the assertion, and every event while ``rst_axi_n`` is
asserted, sets its bit with the first snapshot after the release. An event
taken at the last edge also sets its bit after the release when the
acknowledge of its snapshot reaches the host domain only after the exchange
there has entered its reset.

In simulation every event raised 13 or more ``clk_host`` cycles before the
assertion was taken before the reset, and every event raised less than five
cycles before it, or later, set its bit after the release. Between the two,
the outcome depends on the phase of the snapshot exchange. Of 1,020 events
raised from 28 cycles before the assertion to 12 after it, 60 were taken at
the last edge, each 5 to 13 cycles before the assertion, and 16 of these set
their bit after the release. No event set its bit both before and after the
reset.

A restart, for RESTART_COUNT and LANE_ERRORS, is a return to WAKE under the
Hase-GBX specification, section 8.2, while at least one lane stays enabled.
Bring-up from DOWN and a fall to DOWN are not restarts. A line reset in LOCK,
DESKEW, FILL or RUN is a restart. Causes that meet in one cycle make one
restart. LANE_ERRORS and RESTART_COUNT change at the same ``clk_axi`` edge.

BIST_FAIL_TOP, BIST_FAIL_LANE, BIST_DONE and BIST_FAILED are cleared when the
test starts, a few cycles after its START is accepted, set when the test ends,
and then held until the next test starts or ``rst_host_n`` is asserted.

6.3 Bring-up and running
------------------------

After the resets every lane is disabled and down. A write that sets
LANE_ENABLE starts the bring-up of the enabled lanes as one port (Hase-GBX
specification, section 8.1). LOCKED rises for each lane as it locks, then
DESKEWED, then RUNNING, and PORT_UP is set in IRQ_STATUS on entry to RUN. At
a restart or a fall they clear within a few host cycles, in any order. The
line lanes then carry frames as section 4.2 gives.

BYPASS is written while LANE_ENABLE is zero, and the lanes are enabled by a
second write. Lane control hands BYPASS to the partitions only while the lanes
are down, so a change written while they are still going down applies at the
next bring-up.

Loss of lock, a buffer error, a change of LANE_ENABLE that leaves a lane
enabled, and a line reset each restart every enabled lane. The lanes relock,
deskew again, flush and take one new common start. The line lanes of the
restarting lanes are zero about nine ``clk_line`` cycles after the lane loses
lock or its buffer error reaches lane control (typical, 8 to 9 measured),
and stay zero until the new start. A restart counts in RESTART_COUNT only
when it leaves LOCK, DESKEW, FILL or RUN. A write of LANE_ENABLE with its
current value is not a change. A write of zero to LANE_ENABLE takes every
lane down, and the line lanes are zero about 11 ``clk_line`` cycles after
the write is performed (typical, 10 to 12 measured).

A skew of 65 words or more never deskews. SKEW_ERROR is then set, deskew is
tried again at every marker, and the port is not restarted.

6.4 Memory BIST
---------------

BIST tests all 40 memories. Software writes zero to LANE_ENABLE, then writes
1 to START. START is refused until the register block sees every lane down,
about ten ``clk_axi`` cycles after the write that disabled the last lane
(typical, 8 to 11 measured), so software repeats the write while it answers
SLVERR. After an accepted START, BIST_BUSY is set, and the test ends about
3,650 ``clk_host`` cycles later (3,643 to 3,649 measured, about 3.3 us), sets
BIST_DONE in STATUS and in IRQ_STATUS, and sets BIST_FAILED if any bit of
BIST_FAIL_TOP or BIST_FAIL_LANE is set. The line lanes stay zero
throughout. Software that waits with a time-out should allow at least 4,000
``clk_host`` cycles (4.4 us at the nominal clock), plus one read of the
elastic buffer (about 70 host cycles) when the START follows a host reset
that stopped a test.

A START accepted while ``rst_line_n`` is asserted waits, and the test begins
once the line domain is out of reset. A line reset during the test ends it at
once. BIST_DONE is set in STATUS and in IRQ_STATUS, every partition that had
not reported reads 7'h7F in BIST_FAIL_LANE, so BIST_FAILED is set, and the
next START runs a full test. BIST_FAIL_TOP then holds only what the deskew
engine had found before the reset. 7'h7F read after a line reset therefore
calls for a new test and is not a result. A host reset during the test ends
it with no result, and so does a host reset after an accepted START that
lane control has not yet taken. BIST_BUSY and BIST_DONE then read zero, and
software writes START again. ``rst_axi_n`` during the test does not stop it.
The test runs to its end and its results are read as usual once the first
snapshot has arrived. Until that snapshot the register block cannot tell
whether a test runs, so a write to CONTROL gets SLVERR and has no effect,
unless ``rst_host_n`` is asserted (section 6.1).

6.5 Requests that meet
----------------------

Where two requests can meet on one register or resource, the outcome is below.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Write and read of one register, both address handshakes completing at
       the same edge
     - The read returns the value from before the write.
   * - Read whose address handshake completes at or after the edge at which a
       write is performed
     - The read returns the written value.
   * - Read of CONTROL while a write to it is held
     - The read returns the value from before the write. The written value is
       read only from the edge at which the write is performed.
   * - Write address and write data of one write
     - The order is free.
   * - Write response and read response
     - The order is free. The two channels do not wait for each other.
   * - An event sets an IRQ_STATUS bit at the edge at which a write clears it
     - The bit stays set.
   * - Read of a field that changes at the edge of the read
     - The read returns the value sampled at that edge, either old or new.
   * - Write to a read-only register (ID, STATUS, DESKEW, LANE_ERRORS,
       RESTART_COUNT, BIST_FAIL_TOP, BIST_FAIL_LANE)
     - No effect, SLVERR.
   * - Write to an unmapped address
     - No effect, SLVERR.
   * - Read of an unmapped address
     - Returns zero, SLVERR.
   * - Read of BIST_CONTROL
     - Returns zero, OKAY.
   * - Write to CONTROL while BIST_BUSY is 1, whatever its value
     - No effect, SLVERR. The lanes stay disabled.
   * - Write to CONTROL after ``rst_axi_n`` and before the first status
       snapshot, with ``rst_host_n`` high
     - No effect, SLVERR, whether or not a test runs.
   * - Write to CONTROL while ``rst_host_n`` is asserted
     - Written, OKAY. No test can run in a host reset. This also holds
       after ``rst_axi_n`` and before the first status snapshot.
   * - Write to CONTROL while lane control has not yet taken the last value
       sent to it, that is within about one exchange round trip of a write
       that changed CONTROL or of the release of the later of ``rst_host_n``
       and ``rst_axi_n``
     - Held (section 5.1), then performed and answered as the other rows
       give. The hold is at most two ``clk_axi`` cycles after a write that
       changed CONTROL and at most six after the release of a reset
       (measured at the nominal and the bypass clocks). The Hase-GBX
       specification, section 8.2 derives the round trip.
   * - Write of zero to LANE_ENABLE while lanes are enabled, then a write that
       enables lanes as little as three ``clk_axi`` cycles later
     - Both written, OKAY, the second once the zero has been taken. Every
       lane goes down and is then brought up, which is not a restart.
   * - Write to CONTROL that changes BYPASS while LANE_ENABLE is not zero
     - No effect on either field, SLVERR.
   * - Write to CONTROL that changes BYPASS and whose new LANE_ENABLE is not
       zero
     - No effect on either field, SLVERR.
   * - Write to CONTROL that changes LANE_ENABLE only, while lanes are enabled
     - Written, OKAY. The lanes that remain enabled restart together
       (section 6.3), or every lane goes down if LANE_ENABLE becomes zero.
   * - Write to CONTROL that enables lanes while the lanes are still going
       down
     - Written, OKAY. Bring-up starts once the lanes have drained.
   * - Write to CONTROL that changes BYPASS while LANE_ENABLE is zero but the
       lanes are still going down
     - Written, OKAY. The new BYPASS applies at the next bring-up.
   * - Write of START while LANE_ENABLE is not zero, while the lanes are not
       yet down, or while BIST_BUSY is 1
     - No effect, SLVERR.
   * - Write of START with every lane disabled and down
     - Accepted, OKAY. The test starts.
   * - Write to BIST_CONTROL with bit 0 at 0 or byte 0 not strobed
     - No effect, OKAY.
   * - Write to IRQ_STATUS or IRQ_ENABLE while BIST runs
     - Written, OKAY.
   * - BIST and lane traffic on one memory
     - Cannot meet. BIST starts only with every lane down, and no lane can be
       enabled while it runs.
   * - Two restart causes in one cycle
     - One restart, counted once.
   * - Any access while ``rst_axi_n`` is low or its synchronizers still hold
       the register domain or the port in reset
     - No handshake completes. A transfer in progress is dropped without a
       response.
   * - Access presented in the first cycle after ``rst_axi_n`` rises
     - Taken at the third rising edge of ``clk_axi`` and completed normally
       against the reset values.
   * - Any access while ``rst_host_n`` or ``rst_line_n`` is asserted
     - Served normally. Enables take effect once both domains are out of
       reset. During a host reset the host fields read as section 6.1 gives.

7 Ports of hase_lane
====================

7.1 Port list
-------------

Every port of the partition is listed below. The reset value of an input is
the value that the top drives while the reset of its clock is asserted.

================ ==== ===== ========= ======= ========================================
Port             Dir  Width Clock     Reset   Meaning
================ ==== ===== ========= ======= ========================================
clk_host         in   1     n/a       n/a     host clock from the top's tree, gated
                                              at the partition's root
clk_line         in   1     n/a       n/a     line clock from the top's tree, gated
                                              at the partition's root
rst_host_n       in   1     clk_host  0       synchronous host-side reset, active
                                              low, from lane control
rst_line_n       in   1     clk_line  0       synchronous line-side reset, active
                                              low, from lane control
host_word        in   192   clk_host  n/a     deskewed host word, used while
                                              ``host_valid`` is high
host_frame       in   1     clk_host  0       first word of a frame
host_valid       in   1     clk_host  0       deskewed stream released
line_word        out  192   clk_line  0       line word, drives ``line_data_N``
ctl_host_clk_en  in   1     clk_host  1       opens the root gate of ``clk_host``
ctl_host_bypass  in   1     clk_host  0       bypass, host side
ctl_host_flush   in   1     clk_host  1       holds the host side empty
ctl_host_filled  out  1     clk_host  0       fill mark written since the last flush
ctl_host_errors  out  2     clk_host  0       [0] overflow, [1] underflow, sticky
ctl_line_clk_en  in   1     clk_line  1       opens the root gate of ``clk_line``
ctl_line_bypass  in   1     clk_line  0       bypass, line side
ctl_line_flush   in   1     clk_line  1       holds the line side empty
sched_start      in   1     clk_line  0       common start of reading, one-cycle
                                              pulse
sched_pad        in   1     clk_line  0       pad strobe, one-cycle pulse
bist_start       in   1     clk_host  0       BIST request, a level
bist_done        out  1     clk_host  0       BIST finished, a level
bist_fail        out  7     clk_host  0       failing memories, valid with
                                              ``bist_done``
scan_en          in   1     shift     n/a     scan shift enable and test enable of
                                              both root gates, 0 in ``func``
scan_in          in   4     shift     n/a     scan chain inputs (section 8),
                                              unread in the RTL
scan_out         out  4     shift     0       scan chain outputs (section 8),
                                              tied low in the RTL
================ ==== ===== ========= ======= ========================================

Every input and output is registered inside the partition, and every input
other than the scan ports is driven from a register in the top. ``line_word``
is captured by a register of the top, on that lane's gated ``clk_line``,
which drives ``line_data_N`` and is held at zero while the partition's
``rst_line_n`` is asserted. The scan ports go straight to the top's pins. The
partition has no scan mode input, because its resets come from registers in
lane control and not from a synchronizer.

7.2 Timing budgets
------------------

The top clocks each partition's clock pins early by the partition's own
insertion delay at each corner, so the partition's registers and the top's
share one mean clock arrival. The partition's budgets below are counted from
that mean, with zero minimum delays.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 10 10 10

   * - Ports
     - Mode
     - Clock
     - Input (ps)
     - Output (ps)
     - Inside (ps)
   * - ``host_word``, ``host_frame``, ``host_valid``, ``ctl_host_clk_en``,
       ``ctl_host_bypass``, ``ctl_host_flush``, ``rst_host_n``,
       ``bist_start``
     - func
     - clk_host
     - 225.9
     -
     - 652.6
   * - ``ctl_host_filled``, ``ctl_host_errors``, ``bist_done``,
       ``bist_fail``
     - func
     - clk_host
     -
     - 180.7
     - 697.8
   * - ``ctl_line_clk_en``, ``ctl_line_bypass``, ``ctl_line_flush``,
       ``sched_start``, ``sched_pad``, ``rst_line_n``
     - func
     - clk_line
     - 211.6
     -
     - 609.6
   * - ``line_word``
     - func
     - clk_line
     -
     - 169.2
     - 652.0
   * - ``scan_in``
     - shift
     - chain's clock
     - 2,250
     -
     - 2,725
   * - ``scan_out``
     - shift
     - chain's clock
     -
     - 2,250
     - 2,725

Every boundary path other than the scan ports runs from one register to one
register, ``line_word`` included. At SS the top's side is estimated at 165 ps
for an input (clock to output of its register, 100 ps, and its wire and
buffers, 65 ps) and 92 ps for an output (wire and buffers, 65 ps, and setup,
27 ps). The budgets take 25% and 20% of the period for these, which leaves the
partition most of the cycle. In ``shift`` the scan ports take 45% of the
period, which covers the top's 2.0 ns and its wires from the south edge, and
the other ports keep the same shares of the 5.0 ns period. ``scan_en`` is held
at 0 in ``func`` and at 1 in ``shift``. In ``func`` the scan ports carry no
data and take the budgets of the other ports of their clock.

7.3 Resets, clock enables and flush
-----------------------------------

While a partition reset is asserted, the partition keeps the root gate of that
clock open whatever its clock enable, so the reset always acts. Each reset
and clock enable is registered on the free-running clock and reaches the gate
within two cycles of its clock. Lane control drives the partition through the
sequence below.

1. While the domain's synchronized reset is asserted, the partition reset is
   asserted. After the domain leaves reset, lane control holds the partition
   reset for eight more cycles with the gates open, then releases it.
2. While the lane is down, both clock enables are low, both resets are
   released and both flushes stay asserted, so both root gates are closed and
   the partition holds the flushed state that its last reset left.
3. In WAKE both clock enables rise and both resets are asserted. Each reset
   stays asserted for at least four cycles of its clock after the gate has
   opened, that is at least six cycles after the clock enable rose.
4. The resets are released with both flushes still high. The bypass inputs
   are stable from the release of the resets until they are asserted again,
   and both carry the same value.
5. ``ctl_host_flush`` falls at least one cycle before ``host_valid`` rises
   (section 7.4).
6. Once every enabled lane shows ``ctl_host_filled``, ``ctl_line_flush``
   falls, and ``sched_start`` follows at least two ``clk_line`` cycles later
   (section 7.5).
7. A restart asserts both resets and both flushes again, with the clock
   enables high, and goes on from step 3. To take the lane down, lane control
   asserts both resets and both flushes for eight cycles with the clock
   enables high, then lowers the clock enables, releases the resets and keeps
   the flushes asserted (step 2), with ``line_word`` at zero.

While ``ctl_host_flush`` is high the host side writes nothing, holds its
write pointer at slot 0 and keeps ``ctl_host_filled`` low. While
``ctl_line_flush`` is high the line side reads nothing, holds its read pointer
at slot 0, keeps its error flags clear and drives ``line_word`` to zero.

7.4 Stream in
-------------

``host_valid`` rises on the marker word of the lane, in the same cycle in
every enabled lane, and stays high until the partition's reset is asserted
again. It falls at the latest two ``clk_host`` cycles after ``rst_host_n``
falls (measured).
``host_frame`` is high, with ``host_valid``, on the first word of every frame,
which is every 340th word from the first valid word. ``host_word`` is ignored
while ``host_valid`` is low. The partition processes every word for which
``host_valid`` is high, with no stall.

7.5 Start and pad
-----------------

``sched_start`` is one pulse of one ``clk_line`` cycle, given to every enabled
lane in the same cycle, once between two flushes. ``sched_pad`` is a pulse of
one cycle exactly 362 cycles after ``sched_start`` and every 363 cycles after
that, in every enabled lane in the same cycle. The partition reads line word 0
of the first frame a fixed number of cycles after ``sched_start`` and the pad
word the same number of cycles after each ``sched_pad``, so the pad leaves in
word 362 of every frame. Line word 0 of the first frame leaves on
``line_word`` five cycles after ``sched_start`` and on ``line_data_N`` one
cycle later (measured), with the same latency in every lane. ``sched_start``
follows the fall of ``ctl_line_flush`` by five cycles. Neither pulse is given
while ``ctl_line_flush`` is high, except that a ``sched_pad`` can fall in the
first cycle of a flush, which the partition ignores. In bypass the top gives
no ``sched_pad``, and the partition ignores the input.

7.6 Filled and errors
---------------------

``ctl_host_filled`` rises once the fill mark has been written since the last
flush and stays high until the next flush or reset. The mark is 32 words
(96 slots) in bypass. In the inner-FEC mode it is 24 codeword pairs (96 slots)
with six staging entries, and 26 pairs (104 slots) in the low-power release,
whose staging has three (Hase-GBX specification, sections 5.5 and 13.9). At
either depth ``ctl_host_filled`` rises in the same ``clk_host`` cycle after
the first valid word, so the start and the latency at the ports are the same.
The line side sets its overflow flag when its view of the fill reaches 236
slots and its underflow flag when the fill falls below 4 slots while reading
(Hase-GBX specification, section 5.5). Each flag is sticky until the next
flush or reset and reaches ``ctl_host_errors`` through the partition's own
synchronizer, within four ``clk_host`` cycles (3 measured). Lane control
restarts the port when ``ctl_host_errors`` of an enabled lane leaves zero in
FILL or RUN.

7.7 BIST handshake
------------------

``bist_start`` is a request held at 1. The top raises it only with both
clock enables high, both resets released and both flushes high, and holds it
until ``bist_done`` is high. The partition then tests its seven memories,
checking the elastic-buffer reads on ``clk_line`` and returning their result
through its own request and acknowledge synchronizers. It sets ``bist_fail``
and raises ``bist_done`` about 3,600 ``clk_host`` cycles after ``bist_start``
rises (3,599 measured, release 1.0 took 516). A test starts only once the
line checker has answered any read left from before it. ``bist_done`` stays high while ``bist_start`` stays high and falls
within two cycles after ``bist_start`` falls. ``bist_fail`` is cleared when
``bist_start`` rises and holds its value from ``bist_done`` until
``bist_start`` rises again or ``rst_host_n`` is asserted. The top raises
``bist_start`` again only after ``bist_done`` has fallen.

If ``bist_start`` falls before ``bist_done`` rises, the test is abandoned,
``bist_done`` stays low, and the memories return to the data path within two
``clk_host`` cycles. The top drops ``bist_start`` early only when the line
domain is reset during a test, and then keeps it low for at least 16 cycles.

The bits of ``bist_fail`` are below.

====== =======================================================
Bit    Memory (instance in the partition)
====== =======================================================
0      interleaver branch 0, ``u_interleaver.g_branch[0].u_ram``
1      interleaver branch 1, ``u_interleaver.g_branch[1].u_ram``
2      interleaver branch 2, ``u_interleaver.g_branch[2].u_ram``
3      elastic-buffer bank 0, ``g_eb_bank[0].u_ram``
4      elastic-buffer bank 1, ``g_eb_bank[1].u_ram``
5      elastic-buffer bank 2, ``g_eb_bank[2].u_ram``
6      elastic-buffer bank 3, ``g_eb_bank[3].u_ram``
====== =======================================================

Within the partition, no memory row is read at the edge that writes it. In
the interleaver every read trails the write of its row by at least one cycle,
and the elastic buffer's fill stays between 4 and 236 slots, outside which an
error is flagged. BIST and traffic never share a memory, because BIST runs only
while the data path is flushed.

8 Scan
======

Scan is full, and no chain mixes clocks. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and every clock port runs at 5.0 ns. ``scan_en`` is also
the test enable of every clock gate, so every gate is open while shifting. The
chains of the top's ports are assigned as below, with ``l`` the lane from 0
to 3. The same index serves ``scan_in`` and ``scan_out``.

================ ========================== ========== ===============
Top bit          Chain                      Clock      Partition bit
================ ========================== ========== ===============
4l               lane l, host chain 0       clk_host   0
4l + 1           lane l, host chain 1       clk_host   1
4l + 2           lane l, line chain 0       clk_line   2
4l + 3           lane l, line chain 1       clk_line   3
16               top, host chain 0          clk_host   n/a
17               top, host chain 1          clk_host   n/a
18               top, line chain            clk_line   n/a
19               top, register chain        clk_axi    n/a
================ ========================== ========== ===============

The chains are stitched in layout. In the RTL the scan inputs are unread and
the scan outputs are tied low. In the stitched netlist, in ``func``, the scan
inputs are ignored and each scan output follows the last register of its
chain.
