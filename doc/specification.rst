=========================
Hase-GBX specification
=========================

1 Design
========

Hase-GBX is the host-to-line inner-FEC encoder and rate-matching gearbox for
the four 200G lanes of one 800G retimer port. Each host lane brings 192-bit
words at 212.5 Gb/s of RS(544,514)-coded, 257-bit-transcoded Ethernet. The
block locks each lane to its alignment markers, removes up to 64 words of skew
between lanes, interleaves each lane, adds a (128,120) extended-Hamming inner
code and a 64-bit pad per 544 codewords, and sends each lane as 192-bit words
at 226.875 Gb/s. In bypass the parity and pad are left out and the interleaved
host words are passed at the host rate.

The block is built in ASAP7 as the top level ``hase_gbx``, which places four
copies of the hardened lane partition ``hase_lane``. The chip carries two
instances of ``hase_gbx``.

The line clock is made from the host clock by the retimer's fractional PLL, so
the two are asynchronous in phase but locked in frequency at exactly 363:340.
One frame is 340 host words (65,280 bits), which is 544 info blocks of
120 bits, 1,088 coded slots of 64 bits plus one pad slot, and 363 line words.

2 Conventions
=============

Bit 0 of a word is the first bit in time. A 192-bit word holds three 64-bit
slots, and slot k is bits [64k+63:64k]. A stream of words is read as one bit
stream in that order, lowest bit of the earliest word first. All framing
counts in 64-bit slots, which is also the width of every memory.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below. Periods are the specification's, rounded down to
0.1 ps.

============ ============ ============= =======================================
Clock        Port         Period (ns)   Domain
============ ============ ============= =======================================
clk_host     clk_host     0.9035        host side of every lane, lock, deskew,
                                        BIST engines, lane control
clk_line     clk_line     0.8462        line side of every lane, pad scheduler
clk_axi      clk_axi      1.6924        AXI4-Lite register block
============ ============ ============= =======================================

``clk_axi`` is ``clk_line`` divided by two in the chip's clock controller. The
block relies on its frequency only, never on its phase, so ``clk_axi`` is
asynchronous to both other clocks and every signal between the register block
and the lanes passes a synchronizer. In bypass the line clock runs at the host
rate (0.9035 ns), which the functional mode covers.

The speed grade of section 13.7 runs all three clocks 15% faster.

3.2 Resets
----------

Each domain has its own active-low reset (``rst_host_n``, ``rst_line_n``,
``rst_axi_n``). Each is asserted asynchronously and released through a
two-stage reset synchronizer in the top. Every flip-flop outside the reset
synchronizers and the stages that retime them resets synchronously from its
domain's synchronized reset or from an exchange reset below, so all of them
are scannable. A domain whose clock has not run in its reset would pass
power-up state to the others, so each clock runs for at least 16 cycles
after its reset is asserted, as the Hase-GBX interface, section 2.2 gives.
In scan mode (``scan_mode`` = 1) the raw resets are held inactive at the
synchronizers.

The two exchanges between the register block and the host domain (section 8.2)
restart as a whole after either reset. In each domain a reset synchronizer
catches the AND of ``rst_host_n`` and ``rst_axi_n`` (``u_reset_exchange_axi``
on ``clk_axi``, ``u_reset_exchange_host`` on ``clk_host``), and a two-stage
synchronizer retimes its output (``u_sync_exchange_axi``,
``u_sync_exchange_host``). Each half of the exchanges therefore enters and
leaves its reset at an edge of its own clock. Each half's exchange reset is
asserted at the second edge of its clock after either pin is asserted, so
its registers are reset from the third. The register half's exchange reset
is released at the fourth ``clk_axi`` edge after both pins are high.

A third reset synchronizer on ``clk_axi`` (``u_reset_exchange_release``) is
fed by the AND of both pins and the register half's exchange reset. It
clears with either pin and is released two ``clk_axi`` edges after the
register half, at the sixth edge after both pins are high.
``u_sync_exchange_host`` takes it together with the output of
``u_reset_exchange_host``, so the host half's exchange reset, once asserted,
holds without a break until the second ``clk_host`` edge after that
release, however short the pulse on either pin. The host half therefore
never leaves its reset before the register half.

The register block sees ``rst_host_n`` through a reset synchronizer on
``clk_axi`` (``u_reset_host_axi``) and a two-stage synchronizer after it
(``u_sync_host_axi``), whose output falls at the second ``clk_axi`` edge
after the pin is asserted. The AXI handshake outputs take ``rst_axi_n`` from
a reset synchronizer of their own (``u_reset_axi_port``, section 9.1).

The table below gives what each reset does when it is asserted alone.

============ ==================================================================
Reset        Effect
============ ==================================================================
rst_host_n   Every host-side register returns to reset: lane alignment, lock,
             deskew, BIST engines, the host half of lane control and the host
             side of every partition. All lanes go down. Once both
             ``clk_host`` and ``clk_line`` domains are out of reset and the
             exchanges have restarted, lane control restarts the lanes that
             the register block enables.
rst_line_n   Every line-side register returns to reset: the pad scheduler, the
             line half of lane control and the line side of every partition.
             The line ports drive zero. Each port register is also held at
             zero while its partition's line reset is asserted, so the line
             ports stay zero until the new start after a reset of any
             length. The host half sees the line side drop and takes all
             lanes down, then restarts them once the line side is back.
rst_axi_n    The registers return to their defaults, which disable every lane.
             The exchanges enter their reset, which clears the host domain's
             copy of CONTROL, so lane control takes all lanes down while the
             reset is held. ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
             ``axi_arready`` and ``axi_rvalid`` are low while the outputs'
             own reset synchronizer holds them. It clears with ``rst_axi_n``,
             so the outputs fall without waiting for a clock edge and no
             transfer completes while the registers are in reset. The first
             access after release is accepted normally, at the third
             ``clk_axi`` edge after the release, or the fourth if the
             release falls within a synchronizer's setup and hold window
             (section 9.1).
============ ==================================================================

Every clock gate is open while its domain is in reset, so the logic behind it
is reset even with its lane disabled. Each partition receives its two resets
from lane control as ports. A partition reset is asserted while the domain's
synchronized reset is asserted, and for at least four cycles of that clock
after the lane's clock gate opens (section 8).

3.3 Modes
---------

There are two timing modes. ``func`` has the three clocks of section 3.1.
``shift`` runs all three clock ports at 5.0 ns (200 MHz) with ``scan_en`` and
``scan_mode`` at 1. Bypass is a register setting inside ``func``.

4 Host side
===========

4.1 Alignment markers
---------------------

A lane's alignment marker is 64 bits and recurs every 1,360 host words (four
frames), in slot 0 of the first word of the marker period. The other two slots
of that word are payload. The marker word itself is carried through the data
path like any other word. The markers are below.

====== ======================
Lane   Marker (slot 0)
====== ======================
0      64'hC168_21F4_3E97_DE0B
1      64'h9D71_8E8E_628E_7171
2      64'h594B_E8A6_B4A7_1759
3      64'hD57C_BEA5_2A83_415A
====== ======================

A word matches when its slot 0 lies within a Hamming distance of 3 of the
lane's marker. The host stream carries bit errors, so an exact compare is not
used.

4.2 Realignment
---------------

A host lane arrives with an unknown bit offset s from 0 to 191. If a[j] is the
aligned bit stream, bit b of received word n is a[192n + b - s]. The
realignment shifter forms the 384-bit value {R[n+1], R[n]} and takes bits
[s+191:s], which is aligned word n. The shifter is split over two pipeline
stages (a 64-bit coarse stage and a fine stage).

4.3 Lock
--------

Lock runs per lane on the realigned words, at the current offset s.

- Search: every word is compared. A match starts a candidate, and the lane
  locks if the word 1,360 words later also matches. If that word misses, the
  search goes on. If no word matches in 1,360 words, s is advanced by one bit
  (bit slip, 191 wraps to 0) and the search continues.
- Locked: the lane knows where each marker is due, received or not, and
  compares only there. Three consecutive missed markers drop the lock and
  return the lane to search at the same offset.

The offset is kept over restarts. It returns to 0 with the host reset and
for every lane that leaves the port (the port going down, or the lane's
enable cleared), while that lane's gate drains open, so an enabled lane
starts its search at offset 0.
The search tracks one candidate at a time. If the confirming word misses, a
new 1,360-word window starts at the next word. Six words are skipped after
each bit slip or restart, to flush the shifter.

From the right offset a lane locks within 2,720 words. The lock state
machine marks the expected marker word and the first word of each frame
(words 0, 340, 680 and 1,020 of the marker period).

4.4 Deskew
----------

Deskew runs once every enabled lane is locked. It uses each lane's expected
marker position, not the compare result, so marker bit errors cannot disturb
it.

A measurement window opens at the first expected marker of any enabled lane
after the last lane has locked. The marker that completes that lock does not
open it. The window lasts 65 words. A lane's arrival is its word count in
that window (0 to 64). If every enabled lane arrives within the window, the
largest arrival is M and lane i gets the delay M minus its arrival. If any
enabled lane misses the window, the attempt fails and the next window opens
at the first expected marker of any lane after the failed window has closed.
Two failed windows in a row set the skew error; attempts go on at every
marker. A skew of 65 words or more therefore never succeeds.

Each lane's delay line is 192 bits wide and made of three 64x64 memories, one
per slot, all on ``clk_host``. Delay 0 bypasses the memory through registers
of the same latency, delays 1 to 63 are read from the memory with the read
address trailing the write address by the delay, and delay 64 takes the
delay-63 word through one more 192-bit register. No read ever meets a write
of the same row. The latency apart from the delay is the same for every lane.

The delay lines start writing when the delays are set. At the second expected
marker after the window opens, which is at least 1,295 words after the delays
are set, every enabled lane releases together:
``host_valid`` rises on the marker word of each lane and stays high, and
``host_frame`` marks the first word of every frame. So the first word that a
partition receives after release is a marker word, in every lane in the same
cycle. ``host_word`` is zero while ``host_valid`` is low. The delays read zero
for a disabled lane, and the skew error stays set until the next restart.

5 Partition data path
=====================

5.1 Pipeline
------------

Each partition takes the deskewed stream and produces one line lane. Its
units are listed below in data-flow order.

============== ======== ====================================================
Unit           Clock    Function
============== ======== ====================================================
interleaver    host     three 64-bit branches in 128x64 memories, delays
                        0, D and 2D words (D = 32)
repacker       host     192-bit words to 240-bit info pairs, modulo-5 phase
staging        host     STAGE_DEPTH entries of 256 bits, parity accumulated
encoder        host     completes the parity of two codewords per cycle
eb_write       host     writes the elastic buffer, Gray write pointer
pad_sequencer  line     read slot pointer, steered by the pad schedule
eb_read        line     reads three slots per line cycle, inserts the pad
lane_bist      both     BIST engine for the partition's seven memories
============== ======== ====================================================

Every partition input and output is registered inside the partition.

5.2 Interleaver
---------------

Slot k of every word passes through branch k, a circular delay line in its own
128x64 memory. Relative to branch 0, branch 1 is delayed by D = 32 words and
branch 2 by 2D = 64 words. Counting valid words from release as t, output word
t holds slot 0 of input word t, slot 1 of input word t-32 and slot 2 of input
word t-64. Slots whose input word would precede the release are zero. The
frame mark follows branch 0. Every branch, branch 0 included, passes
through its memory, so all three share one pipeline. Delays count valid words,
and the zero fill comes from a count of valid words since the last flush or
reset, so the memories are never cleared. The interleaver stays in the path in
bypass.

5.3 Repacker
------------

The repacker reads the interleaved words as a bit stream and cuts it into
240-bit info pairs, so five words give four pairs. It emits nothing until the
first frame mark after a flush. Its phase restarts at every frame mark (a mark
at a phase other than zero drops the partial group), and a frame of 340
words gives exactly 272 pairs (544 info blocks). Info block 0 of a pair is its first 120 bits and info block 1 the
next 120.

5.4 Inner code
--------------

Each info block m[119:0] becomes a codeword c[127:0] of the (128,120)
extended-Hamming code:

- c[119:0] = m[119:0].
- c[126:120] = p[6:0], where p is the XOR, over every set bit i of m, of the
  column h(i) = x^(i+7) mod g(x), with g(x) = x^7 + x^3 + 1 and bit j of a
  column the coefficient of x^j. This is the systematic cyclic Hamming code of
  length 127.
- c[127] makes the weight of c even.

As a known answer, m with only bit 0 set gives c[127:120] = 8'h89, and m with
only bit 119 set gives c[127:120] = 8'hC4 (x^126 mod g(x) = x^6 + x^2, and
the overall bit makes the weight four). The parity of the whole pair is computed over STAGE_DEPTH
staging entries, each adding the parity of its own share of the info bits.

A codeword pair is 256 bits, {c1, c0}, where c0 is from info block 0. Its four
slots, in order, are c0[63:0], c0[127:64], c1[63:0] and c1[127:64]. A frame is
272 pairs, 1,088 slots.

5.5 Elastic buffer
------------------

The elastic buffer crosses from ``clk_host`` to ``clk_line``. It has four banks
of 64 rows of 64 bits (256 slots), each a 64x64 memory written on ``clk_host``
and read on ``clk_line``. Slot n of the buffer lies in bank n mod 4, row
(n div 4) mod 64.

- Inner-FEC mode: eb_write writes one pair into one row of all four banks, so
  writes never rotate. Writing starts at slot 0 with the first pair of the
  frame that begins on the release word, so the first line frame carries
  interleaved words 0 to 339 after release.
- Bypass: eb_write writes the three slots of each interleaved word into the
  next three slots, starting with the first word after release at slot 0.

The write count crosses to the line side as an 8-bit Gray pointer. It counts
write units (pairs in the inner-FEC mode, words in bypass), because a Gray
code of the slot count would change several bits in one step, and the line
side scales it by four or three. It advances one host cycle after the write
registers, so never ahead of the memory write. The partition reports
``ctl_host_filled`` once its fill mark has been written since the last
flush. In bypass the mark is 32 words (96 slots). In the inner-FEC mode it
is ``EB_FILL_PAIRS``, 24 + (7 - ``STAGE_DEPTH``) div 2 pairs, which is 24
pairs (96 slots) at the released depth of 6 and 26 pairs (104 slots) at the
low-power release's 3. A shorter staging brings the pairs to the buffer one
host cycle earlier for each entry, and a group of five words gives four
pairs, so the 26th pair comes three host cycles after the 24th.
``ctl_host_filled`` therefore rises in the same host cycle after the first
valid word at both depths, and word 0 leaves at the same time, with the
buffer 8 to 12 slots fuller before the first read at three entries
(section 13.9). The formula keeps the start at depths of 3, 4 and 6 only.
At a depth of 5 it gives 25 pairs, and the inner-FEC start comes one host
cycle later. Bypass writes the interleaved words and skips the staging,
so its mark stays.
The line side flags an overflow when its view of the fill
(written minus read slots) reaches 236 and an underflow when it falls below 4
while reading. Overflow is checked at all times and underflow only while reading, and the
first flag to rise blocks the other, because a fill past one mark wraps into
the other's range. Each flag is sticky until the next flush or reset and
reaches ``ctl_host_errors`` (bit 0 overflow, bit 1 underflow) through a
synchronizer (Hase-GBX interface, section 7.6). The line side's view of the
fill lags the writes by about five host cycles, up to 16 slots, so it
underestimates the fill. The overflow mark therefore stands 20 slots below
the buffer's 256, and the overflow flag rises before any slot is read that
a later write has overtaken. Every line word before either flag is correct.
In steady state the fill swings by about 10 slots.

The write pointer changes at most once a ``clk_host`` period, and a
``clk_line`` capture sees a valid Gray value, old or new, as long as two
successive changes do not overlap at the first synchronizer stage. The
spread of the eight bits' arrival times at the first-stage registers,
measured from the launching ``clk_host`` edge with the launch clock tree
included, must therefore stay below one ``clk_host`` period less a capture
window of the 25 ps setup and 8 ps hold uncertainty: 870.5 ps at the base
clocks and 752.6 ps in the speed grade. It is reported on each build's
routed partition at SS and FF.

5.6 Read side and pad
---------------------

Reading starts on ``sched_start`` and runs in frames of 363 line words.
Line word k of a frame (k = 0 to 361) carries slots 3k, 3k+1 and 3k+2 of the
frame in slots 0, 1 and 2. Word 362 carries slots 1,086 and 1,087 in slots 0
and 1 and the pad in slot 2. The pad slot is 64'h5A5A_C3C3_A5A5_3C3C. The pad
sequencer keeps the read pointer, a 2-bit start bank and a row pointer for
each bank, which advance by three slots in a normal word and by two in the pad
word. It needs no memory access in its loop and closes in one line cycle.

``sched_start`` and ``sched_pad`` are one-cycle pulses on ``clk_line``.
``sched_pad`` comes exactly 362 cycles after ``sched_start`` and every 363
cycles after that, and each pulse applies to the line word read in the same
relative cycle as ``sched_start``'s first word, so the pad lands in word 362
of every frame. From the read address to the line port takes three line cycles
in every lane, so all lanes leave the same frame word in the same line cycle.

A repeated ``sched_start`` while reading is ignored, and so is ``sched_pad``
before reading starts or in bypass. In bypass no pad is inserted and every
line word carries the next three slots, which is one interleaved host word.
Before the first read, and while flushed or in reset, ``line_word`` is zero
(within three line cycles of the flush or reset at the port). Word 0 of the
first frame leaves ``line_word`` five line cycles after ``sched_start``.

6 Top-level units
=================

The top holds one ``lane_align`` per lane, ``deskew``, ``pad_scheduler``,
``lane_control``, ``axi_regs`` and ``mbist_ctrl``. The pad scheduler counts
363-cycle frames on ``clk_line``, issues the common ``sched_start`` to every
enabled lane in one cycle, and issues ``sched_pad`` as section 5.6 gives. It
stops when lane control takes the lanes down.

7 Throughput and latency
========================

Per lane, 363 line cycles carry exactly 340 host words in the inner-FEC mode.
Host-to-line latency is the same in every lane, so lanes that are aligned at
the host pins after deskew stay aligned at the line pins, and the marker words
of all enabled lanes leave in the same line cycle.

8 Lane control
==============

8.1 Port bring-up
-----------------

The enabled lanes are run as one port. Lane control, in the host domain, moves
through the states below, and the line half follows it through synchronized
handshakes.

============ ==================================================================
State        Action
============ ==================================================================
DOWN         Every lane disabled, or the host domain in reset. Clock gates of
             idle lanes are closed.
WAKE         Gates of every enabled lane open. Partition resets and the lane's
             lane_align and deskew are held for at least four cycles of each
             clock. The line half acknowledges that its resets were applied
             and released.
LOCK         Each enabled lane searches for lock.
DESKEW       Delays measured, delay lines filled, common release at a marker.
FILL         Partitions write their buffers. Once every enabled lane reports
             filled, the line half starts the pad scheduler.
RUN          Every enabled lane carries traffic.
============ ==================================================================

8.2 Restart
-----------

Loss of lock in any enabled lane, a buffer error in any enabled lane, a change
of the lane enables, or the line domain entering reset takes every enabled
lane back to WAKE. All lanes then relock, deskew again, flush their buffers and
take one new common start. One lane never restarts alone, because its new
delay would change the delays of the lanes still running. A change of BYPASS
counts as a change of the enables.

Loss of lock restarts the port only in DESKEW, FILL or RUN (in LOCK the lane
keeps searching), and buffer errors count only in FILL and RUN. Each re-entry
to WAKE from LOCK, DESKEW, FILL or RUN counts in RESTART_COUNT, which
saturates and clears only with the host reset. LANE_ERRORS holds the buffer
flags of the enabled lanes at the last restart, so it reads zero if that
restart had another cause.

The partition resets are held for eight cycles of each clock after the
clock-enable register rises, twice the four that the partition needs, to
cover its own input register. Going down or restarting drains for eight
cycles with the gates open and the resets asserted before the gates close,
and the same follows each domain reset. ``sched_start`` follows the release
of the line flush as the Hase-GBX interface, section 7.5 gives.

The register block sends the enables and bypass to the host domain through a
request and acknowledge exchange. Each new value is sent once, after the
exchange's reset and whenever the register changes. The shadow register is
reloaded only after the host has taken the previous value and keeps its value
through the exchange's reset, so it is stable whenever the host samples it. A
write to CONTROL is held in the register block while lane control has not yet
taken the last value sent, so no value is skipped, however briefly it stood in
the register. Because the exchange restarts with either reset (section 3.2),
the host's copy is cleared by an AXI reset and the register's value is sent
again after a host reset.

The round trip sets the hold. A value written at edge E1 is loaded into the
shadow at E2. The request crosses two ``clk_host`` synchronizer edges and is
acknowledged at the third, 1.81 to 2.71 ns after E2, which lies between E3
and E4 at both the nominal and the bypass ``clk_axi`` period. The
acknowledge crosses two ``clk_axi`` synchronizer edges, E4 and E5, so the
next CONTROL write is performed at E6 at the earliest, where a write
presented at once after the response would be performed at E4.

After either reset the edges are counted from the release instead, with E1
the first ``clk_axi`` edge after the later pin rises. The register half of
the exchange is released at E4 and sends the register's value at E5, and
``u_reset_exchange_release`` is released at E6. The host half leaves its
reset at the second ``clk_host`` edge after E6, samples the request at the
next two and acknowledges it at the fifth, 3.6 to 4.5 ns after E6, which
lies between E8 and E9 at both ``clk_axi`` periods. The acknowledge crosses
at E9 and E10, so a CONTROL write whose handshakes complete from E4 to E10
is performed at E11. A write whose handshakes complete at E3 is performed at
E4 without a hold, and its value is the one sent at E5. Simulation at the
nominal and the bypass clocks gives the same edges (Hase-GBX interface,
section 6.5).

All status returns to the register block as one snapshot through a second
exchange, at the rate that the Hase-GBX interface, section 6.1 gives, and
interrupt events travel with it. The snapshot register is held from its
request until the register block has acknowledged it and keeps its value
through the exchange's reset, so the register block never takes a snapshot
that is changing. The exchange's reset clears only its request and acknowledge
flags. The host domain keeps the events of the snapshot in flight until it is
acknowledged, and events that come up meanwhile wait in the host domain. When
the exchange's reset drops the snapshot, its events return to the waiting ones
and travel with the first snapshot after the reset. Only a host reset clears
them. What an AXI reset does to each event is given in the Hase-GBX interface,
section 6.2. After an AXI reset the first snapshot is taken at E10, counted
as above, and STATUS reads zero until then. With ``rst_host_n`` high, a
write of START or CONTROL performed up to E10 gets SLVERR, because the
register block cannot yet tell whether BIST runs. Because of the hold, the
only CONTROL write performed in that window is one whose handshakes
complete at E3.

The register block also sees the host domain's reset (section 3.2). From a
few ``clk_axi`` edges after ``rst_host_n`` is asserted (Hase-GBX interface,
section 6.1) until the first snapshot after its release, every register
that the snapshot fills (STATUS, DESKEW, LANE_ERRORS, RESTART_COUNT and the
two BIST_FAIL registers) reads zero, and a write of START gets SLVERR.
CONTROL is written as usual then, right after an AXI reset too, since no
BIST can run in host reset.

8.3 Memory BIST
---------------

BIST is accepted only in DOWN, with every lane disabled. While it runs, lane
control opens every partition's gates itself, holds each data path in flush,
and refuses any write to CONTROL. So BIST patterns never meet lane traffic
and never leave on the line ports. A host reset ends a test with no result,
and the register block drops a START that lane control has not yet taken.
The host half's synchronizer of the request and its edge detector are reset
by the host reset and by the exchange reset, and lane control takes a
request only while its exchange is out of reset. A START accepted around
the assertion of ``rst_host_n`` therefore never starts a test after the
reset, however short the pulse (Hase-GBX interface, section 6.1). A test
that lane control has taken runs on through an AXI reset.

Each engine writes and reads its memories through the BIST multiplexer of
the wrapper, with the data words 5555... and AAAA... only. Its result is
cleared at start and held until the next start or host reset, and dropping
``bist_start`` abandons the test and returns the engine to its first pass.
Lane control drops ``bist_start`` when the line domain is reset during a
test, and every partition that has not finished then reports all seven
memories as failed. The deskew memories are tested by
``mbist_ctrl``, each partition's seven by its ``lane_bist``, which checks the
elastic-buffer reads on ``clk_line`` and returns the result through its own
request and acknowledge synchronizers. Both algorithms below replace those
of release 1.0, which wrote 5555... to even rows and AAAA... to odd rows and
read them back, then the same inverted. That pair of passes let a decoder
fault that joins two rows of equal parity pass, and took each cell through
one transition only.

8.3.1 Partition engine
~~~~~~~~~~~~~~~~~~~~~~

The elastic buffer is written on ``clk_host`` and read on ``clk_line``, so no
read can follow a write of the same row within one step. The engine
therefore runs 14 passes, each of which writes every row and then reads every
row back and compares it. In pass p, with k = p / 2 (integer division) and
s = p mod 2, row r holds 5555... inverted where bit k of r differs from s.
Passes with s = 0 write rows in ascending order, passes with s = 1 in
descending order, and every pass reads in ascending order. The interleaver
memories take all 128 rows and address bits 0 to 6, the elastic-buffer banks
rows 0 to 63, so their last two passes are plain 5555... and AAAA... words.
The register ``inverse_q`` holds s in bit 0 and selects bit k of the row in
bits 7 to 1. The line checker takes bits 6 to 0 of it once for each pass,
when it sees the new request, so the bits are held while they cross. A test
starts only once the line checker's acknowledge matches the host's request.
A line checker that a host reset or a closed gate stopped in mid-read
finishes that read first, so that its answer is not taken for the first
pass.

The faults that a single run detects are given in the table below, from any
start state, with the reason for each.

================================ ==============================================
Fault                            Reason it is detected
================================ ==============================================
Stuck-at 0 or 1, any bit         passes 2k and 2k+1 write complementary words
                                 to every row and read them back
Transition fault, either way     every cell is inverted between passes 0 and 1,
                                 and inverted back by pass 2 or 3, and every
                                 pass is read back in full
Two rows joined, any pair        the rows differ in some address bit k, so
(either row's write reaches      their words in passes 2k and 2k+1 are
both, or a read returns either   complements, and one of the two write orders
or a mix of both)                writes the aggressor row last
Adjacent bits bridged            5555... and AAAA... set every pair of
                                 neighbouring bits to opposite values
================================ ==============================================

A pass takes 128 write cycles, 128 read cycles and one cycle to take the
elastic-buffer result, since the line checker answers while the host side
reads. From the request toggle, the line checker takes 72 line cycles (three
to see the request and take it, 64 reads, three to compare and one to
answer) and its answer three more host cycles, about 70 host cycles at the
nominal clocks. With one cycle to start and one to finish, a partition's test
takes 14 x 257 + 2 = 3,600 host cycles, 3.25 us at the nominal ``clk_host``.
The figure holds while 72 line cycles and three host cycles fit in 128
host cycles, that is while ``clk_line`` runs at 0.58 times the frequency of
``clk_host`` or faster. Below that, each pass waits for the line checker.

8.3.2 Deskew engine
~~~~~~~~~~~~~~~~~~~

Both ports of a deskew memory are on the lane's gated ``clk_host``, so
``mbist_ctrl`` runs a march test, one read or write a cycle. Every row
holds the same word D = 5555... or its inverse D', and the march has three
elements:

#. every row in ascending order: write D;
#. every row in ascending order: read D, write D';
#. every row in descending order: read D', write D, read D.

This march detects stuck-at faults, transition faults in either direction and
every address decoder fault (a row reached by no address, an address that
reaches no row, an address that reaches two rows, two addresses that reach one
row). The background is the same in every row because a row-dependent
word lets a write of a low row reach a higher one unseen. With 5555... in
even rows and AAAA... in odd rows, a write of row 0 that also reaches row 1
always carries the word that row 1 is next read as. Each read is compared three cycles after its address leaves the
sequencer. The test takes 64 + 128 + 192 = 384 cycles and four more to drain
the comparison, so it ends long before the partitions' tests, and BIST_DONE
follows the last partition.

8.3.3 Run time and what is not detected
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Through the register port at the nominal clocks, BIST_DONE is seen in STATUS
about 3,650 host cycles (3.3 us) after the write of START, which adds the
status crossings and the polling to the partitions' 3,600 cycles. Neither
engine targets coupling faults between cells of different rows, read or
write disturb, or data retention, and no engine tests the write mask, which
every wrapper holds at all ones.

9 Registers
===========

The register block is an AXI4-Lite slave on ``clk_axi`` with 12-bit byte
addresses and 32-bit data. Bits [1:0] of an address are ignored. Byte lanes
whose write strobe is low keep their old value.

============ ========== ============ ============================================
Offset       Name       Access       Fields
============ ========== ============ ============================================
12'h000      ID         read-only    32'h4853_0001
12'h004      CONTROL    read-write   [3:0] LANE_ENABLE, [8] BYPASS; reset 0
12'h008      STATUS     read-only    [3:0] LOCKED per lane, [4] DESKEWED,
                                     [5] RUNNING, [8] BIST_BUSY, [9] BIST_DONE,
                                     [10] BIST_FAILED
12'h00C      IRQ        write 1 to   [0] LOCK_LOST, [1] SKEW_ERROR,
             STATUS     clear        [2] BUFFER_ERROR, [3] BIST_DONE,
                                     [4] PORT_UP
12'h010      IRQ        read-write   [4:0] enables for IRQ_STATUS; reset 0
             ENABLE    
12'h014      DESKEW     read-only    lane i delay (0 to 64) in [8i+6:8i]
12'h018      LANE       read-only    [3:0] overflow, [7:4] underflow per lane,
             ERRORS                  from the last restart
12'h01C      RESTART    read-only    [15:0] port restarts since reset,
             COUNT                   saturating
12'h020      BIST       write-only   [0] START; reads as 0
             CONTROL   
12'h024      BIST       read-only    [11:0] deskew memory of lane l, slot s at
             FAIL_TOP                bit 3l+s
12'h028      BIST       read-only    [7l+6:7l] lane l, bit b of its bist_fail
             FAIL_LANE
============ ========== ============ ============================================

``axi_irq`` is registered and is high, one AXI cycle later, while any bit of
IRQ_STATUS is set with its enable.

Where requests meet on one register or resource, the outcome is below.

- A write takes effect one AXI cycle after its last handshake. A read
  accepted in the same cycle as that handshake returns the value from before
  the write. A write to CONTROL is held while lane control has not yet taken
  the last value sent (section 8.2).
- A write to a read-only or unmapped address: no effect, BRESP SLVERR. A read
  of an unmapped address returns zero with RRESP SLVERR.
- A write to CONTROL that changes BYPASS while any lane is enabled, or that
  enables any lane in the same write: no effect, SLVERR. Bypass therefore only
  changes with every lane disabled.
- A write to CONTROL while BIST runs: no effect, SLVERR.
- A write of START while BIST runs or while any lane is enabled or not yet
  down: no effect, SLVERR.
- The order of address and data of a write is free. One write and one read
  are outstanding at most. A new address is not accepted until the last
  response has been taken.

9.1 Handshake at reset
----------------------

The five handshake outputs take the AXI reset from a reset synchronizer of
their own (``u_reset_axi_port``). Its output ``rst_axi_port_n`` loads only
the five output gates and the register block's readies. The registers of
the block take the reset from ``u_reset_axi`` (``rst_axi_sync_n``), which is
fed by the same pin. With ``port_live`` = ``rst_axi_port_n`` OR
``scan_mode``, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are each
the AND of their own condition with ``rst_axi_sync_n`` and ``port_live``, so
they wait for both synchronizers. ``axi_bvalid`` and ``axi_rvalid`` are the
AND of their register with ``port_live``. The events at an AXI reset are
listed below, with E1, E2 and E3 the first three rising edges of ``clk_axi``
after ``rst_axi_n`` rises.

=================== ===========================================================
Event               Handshake outputs
=================== ===========================================================
``rst_axi_n`` falls The stages of both synchronizers clear at once, without a
                    clock, and ``rst_axi_port_n`` falls one clear-to-output
                    delay later. All five outputs fall a few gates after
                    that, still without a clock, at most 394 ps after the
                    pin at SS.
in reset            All five outputs are low in every ``clk_axi`` cycle in
                    which ``rst_axi_port_n`` is low. The first ``clk_axi``
                    edge in reset clears every register of the block, so a
                    write or read that was in flight is dropped and its
                    response is never given.
``rst_axi_n`` rises The first stage of each synchronizer takes a 1 at E1 and
                    its second at E2. The outputs stay low until E2.
after E2            The readies rise shortly after E2. A request whose valid
                    is high before E3 is accepted at E3, the first edge at
                    which a ready can be sampled high. The valids rise only
                    for a write or read accepted after the reset.
=================== ===========================================================

The fall at the assertion runs through the clear arcs of ``u_reset_axi_port``.
Sign-off times the functional constraints with clear arcs off, where no path
runs from ``rst_axi_n`` to the five outputs, so the bound on the fall is
kept out of them. A timing check of its own (``make axi-reset-bound``) reads
``constraints/handshake_reset.sdc`` after the functional constraints in a
timing run with clear arcs on and bounds the fall to each of the five
outputs at the SS figure of the table above. That run drops the five ports'
``clk_axi`` output delays, because a path delay that ends at an output would
otherwise lose the port's 930 ps from its bound.

If ``rst_axi_n`` rises within the setup and hold window of E1, the first
stage of either synchronizer may take the 1 at E2 instead. The readies then
wait for the later one, and the first request is accepted at E4. A request
presented while ``rst_axi_n`` is still low, or before E3, waits and is
accepted at E3.

An AXI reset resets both ends of the interface. As AXI4-Lite requires of its
reset, the master must take ``rst_axi_n`` too, so that it drops its valids
and forgets its outstanding transfers. The assertion is asynchronous to
``clk_axi``, so at an edge close to it the two ends can disagree on a
handshake: the block's registers may already take the reset while the
master still sees a ready or valid, which reaches it up to the fall delay
above plus the port budget of 930 ps later. A transfer in flight at the
assertion is therefore lost at both ends, and neither may rely on its
completion. Any pulse on ``rst_axi_n`` that meets the synchronizer
flip-flops' minimum clear width keeps ``rst_axi_sync_n`` and
``rst_axi_port_n`` low until E2, so every register of the block sees the
reset at two edges at least.

In scan mode (``scan_mode`` = 1) both synchronizers are held out of reset,
so ``rst_axi_n`` has no effect and the outputs follow their registers and
inputs, in shift as in capture.

Section 13.5 gives the metal-only change that first put a synchronized reset
on these outputs in place of the pin, and compares the fall with the earlier
gating by the pin.

The gate input that carries ``rst_axi_port_n`` into ``port_live`` is held by
``scan_mode`` in test and cannot be tested by scan. The flip-flops of both
synchronizers have an asynchronous clear and are on no chain.

10 Memory map of partition ports
================================

``bist_fail`` bits [2:0] are the interleaver branches 0 to 2 and bits [6:3]
the elastic-buffer banks 0 to 3. ``ctl_host_errors`` bit 0 is overflow and
bit 1 underflow. A partition raises ``bist_done`` for as long as ``bist_start``
stays high once its test has finished.

11 Memories
===========

Every memory is a kit two-clock 1R1W register file behind a wrapper that also
carries the BIST multiplexer. Read data follows the read clock edge that
samples the address. The kit ships typical Liberty only, so every timing
figure through a memory carries the 10% derate of a typical-only view and is
an estimate.

============== ==================== ======= ============ ====== ====== ========
Use            Kit cell             Count   Size (um)    Write  Read   IR (mW)
============== ==================== ======= ============ ====== ====== ========
deskew         fakeregfile_64x64    12 top  8.36 x 28.0  host   host   2.5
interleaver    fakeregfile_128x64   3/lane  8.36 x 33.6  host   host   3.0
elastic buffer fakeregfile_64x64    4/lane  8.36 x 28.0  host   line   2.5
============== ==================== ======= ============ ====== ====== ========

Pins are on the left edge on M4 and each input needs 50 ps of hold. Macros
are placed in R0 or MY only.

The instance names that BIST runs name are ``u_deskew.g_lane[l].g_slot[s].u_ram``
in the top and, in each partition ``u_laneN``, ``u_interleaver.g_branch[k].u_ram``
and ``g_eb_bank[b].u_ram``.

12 Clock gating and idle
========================

Each partition gates ``clk_host`` and ``clk_line`` at its root with one
clock gate each, and the top gates each lane's ``lane_align`` and deskew
delay line with one clock gate per lane on ``clk_host``. A gate is open while
its lane is enabled, while BIST runs, and while its domain is in reset. The top also gates each lane's line output registers on ``clk_line``. The
test enable of every gate is ``scan_en``. Idle is every lane disabled with all
three clocks running, as when the port is down. Idle standard-cell power must
stay under 15% of the power-virus standard-cell power.

13 Floorplan
============

13.1 Partition
--------------

A partition outline comes from its synthesized cell area and its macro area
at 52% starting utilization, about 3:2 in width to height. The macro area is
three 128x64 memories (8.36 x 33.6 um) and four 64x64 memories
(8.36 x 28.0 um), 1,779 um2 in all. With the first estimate of 2,600 um2 of
cells this gives about 8,400 um2, or 112 x 75 um. The three interleaver
memories sit along the north edge in the west half and the four elastic-buffer
memories along the south edge in the east half, each with its pins facing the
logic and a pin channel of at least 4 um. Host pins are on the west edge and
line pins on the east edge, on M4 and M6. The partition routes signals on M1
to M6. The compact derivative starts at 60% (section 13.8).

13.2 Top
--------

The four partitions stack north to south against the east edge, ``u_lane0``
at the north, with 8 um channels between them and a strip of standard-cell
rows about 3 um wide between them and the east edge for the line-port
buffers. The top's own logic fills a west column with one row band per lane,
aligned with that lane's partition, holding its input buffers, its
``lane_align`` and its three deskew memories. The register block, the BIST
controller and the reset and control synchronizers sit at the south of the
west column over the AXI pins. The pad scheduler sits between ``u_lane1`` and
``u_lane2`` at the west edge of the partition stack, so its pulses reach all
four partitions over equal lengths. With 112 x 75 um partitions the die is
about 166 x 332 um. The top routes signals on M1 to M7. The compact
derivative's west column starts at 60% and its die is 153.1 x 289.2 um
(section 13.8).

13.3 Size
---------

The plan's estimates were 20,000 placed cells a partition and 16,000 for the
top's own logic, 96,000 in all. The first synthesis and the first placement
with scan gave the counts below, without taps and memories, at SS with ideal
clocks.

============ ============= =========== ============ =========================
Level        synthesized   registers   placed       note
============ ============= =========== ============ =========================
hase_lane    10,647        3,513       12,155       STAGE_DEPTH 4
hase_lane    11,663        4,029       13,260       STAGE_DEPTH 6, of record
hase_gbx     26,376        8,244       35,005       own cells, partitions aside
============ ============= =========== ============ =========================

A staging entry adds about 500 cells, so STAGE_DEPTH is set to 6, the depth
that brings the placed partition nearest 20,000, and the planned size is
corrected to about 13,300 placed cells a partition and 35,000 for the top,
about 88,000 in all. The top is larger than planned because every register of
the realignment shifters and delay lines needs an inverter at its output (the
kit's scan flip-flops have an inverted output only), the fine shifter alone
is about 5,200 multiplexer cells, and placement adds about 8,600 buffers.
Nothing is padded or cut to reach a size.

13.4 Spare cells
----------------

Since release 1.2 both levels carry spare cells in their base layers, so
that a fault found after the masks are made can be fixed by a change of
metal and via layers alone. ECO 2 added them to the routed layouts of
release 1.1 without moving any released cell, and they change no function.
The settings of this section are read by the layout stage that places the
spares, by the project's spare check and by the script that prints the
figures below (``make spare-plan``).

Mix of a group
~~~~~~~~~~~~~~

A group holds each cell type that made up at least 2% of the cells that
ECO 1's netlist edits added at its level (239 cells in the partition, 124 at
the top, registers included), and what a small fix needs beyond them: an
inverter, a NAND2, a NOR2, an AND-OR and an OR-AND gate, a 2-input mux, a
buffer, an XOR2 for the parity and compare logic of both levels, and scan
flip-flops of the kind that every register of the design maps to
(``SDFHx1``). The kit has no 2-input mux cell, so an ``AO22x1`` with one of
the group's inverters on its select serves as one. Inverters made up a third
of ECO 1's edits, so a group has four; ``AO32x1`` came next (9% and 18%), so
it has two. The partition's edits added 15 registers in 239 cells and the
top's 2 in 124, so a partition group has two flip-flops and a top group one.
All spares are of the design's main threshold flavour (RVT).

============ ================================================= ==============
Level        Spares of one group                               Cells
============ ================================================= ==============
hase_lane    INVx1 x4, AO32x1 x2, AND2x2, OA21x2, OA211x2,     24 + 5 tie,
             OR2x2, AND3x1, AO21x1, AO33x2, OAI22x1, AOI21x1,  79 inputs
             AO332x1, OA332x1, NAND2x1, NOR2x1, AO22x1,
             XOR2x2, BUFx2, SDFHx1 x2
hase_gbx     INVx1 x4, AO32x1 x2, AND2x2, OR2x2, AO21x1,       23 + 5 tie,
             OA211x2, AND3x1, AO221x1, AO331x1, OR3x1, AND4x1, 73 inputs
             AO332x1, OA21x2, NAND2x1, NOR2x1, AO22x1, XOR2x2,
             BUFx2, SDFHx1
============ ================================================= ==============

Ties, outputs, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every input of a spare, the flip-flops' included, is tied low through one
  of its own group's ``TIELOx1`` cells, each of which feeds at most 16
  inputs, the nearest first: five tie cells a group at both levels. A metal
  change that uses a spare cuts that input's short wire from its tie net and
  wires the input to its new source. No spare input is left open, and none
  is tied to a net of the design. A fix that needs a constant 1 takes a
  spare inverter whose input stays tied low, or repeats an input that the
  fix already has.
- Every spare output is left open, so no spare drives or loads a released
  net.
- A spare flip-flop's clock pin is tied low like its other inputs. It is not
  hung on a clock leaf: that would load a released clock net, change the
  tree that the release was timed with, and clock a register that does
  nothing. A change that uses a spare flip-flop wires its clock pin to the
  nearest leaf net of the domain that it joins and times that leaf, setup
  and hold, again. On the layouts of ECO 2 the nearest clock driver of a
  spare flip-flop lies at a median of 5.0 um in the partition and 3.4 um at
  the top, and at most 29.5 um and 43.8 um. ``SDFHx1`` has no reset: a used
  spare flip-flop that needs one takes it through a spare AND2 on its D.
- Spare flip-flops join no scan chain. Joining one would rewire released
  scan nets and change the chain lengths of section 16. ``SE`` and ``SI``
  are tied low, so in shift mode a spare flip-flop, as in functional mode,
  holds its state. A change that uses one either stitches it into the chain
  of its clock domain beside its nearest register (the chain then grows by
  one and inverts once more) or leaves it out of scan, and says which. The
  project's scan checks take the spare flip-flops, by their name prefix, as
  outside every chain, and fail if one is on a chain.
- In four-state simulation an unclocked spare flip-flop holds an unknown
  state for ever. Its output drives nothing, so the unknown reaches no port
  and no released register.
- Timing: the spares' inputs are constant, so no path starts, ends or passes
  in a spare, and the spare flip-flops have no clock and are not timed.
- Equivalence: with no output connected, the spares add no logic to any
  released output or register, and the netlist stays equivalent to the RTL.
- Names: cells and nets of ECO 2 start with ``spare_``. Group *n*'s spares
  are ``spare_g<n>_<type>_<k>``, the type without its library suffix and
  *k* counted from 0 for each type; its tie cells are ``spare_g<n>_tie<k>``
  and their nets ``spare_g<n>_tie<k>_net``. Groups are numbered in the order
  of placement. A later change and the sign-off settings find them by that
  pattern, and at the top it names only the top's own spares.

Pitch and places
~~~~~~~~~~~~~~~~

Every standard cell of a level, spares, tap and fill cells aside, lies within
25 um (Manhattan) of a complete group, taken as the largest distance from the
cell's centre to the centre of any spare of that group. The groups start from
a lattice of spots whose diamonds of Manhattan radius 20 um (the pitch) cover
the core: a grid of 20 um from the core's lower left corner, where column and
row numbers add up to an even number, so that every point of the core lies
within 20 um of a spot. That leaves 5 um for the spread of a group's cells
around its spot. A spot whose 20 um diamond holds no standard cell of the
level is left out, and so is a spot whose cells all lie within 20 um of the
other spots, fewest cells first.

Each group goes where a box of 5 x 5 um around it has 1.5 times the group's
area free, so that its cells stay within a few um of each other; narrow
strips, as between a memory and the die's edge, take a tall box (3 x 10 or
2 x 16 um) instead. With no such room within 20 um, each cell takes the free
site nearest the spot. Free sites are those that the rows leave between
released cells, memories, partitions and blockages, less 13 sites
(0.70 um) on each side of every clock driver, kept for a later fix of the
clock tree, and less the floorplan's regions (the pad scheduler's at the
top). The stage reports each group whose centre lies more than 2 um from its
spot. If a standard cell then lies more than 25 um from every complete
group, a further group goes to the free sites nearest that cell, one at a
time, until none does.

On ECO 1's layouts this gave 19 groups in the partition (15 of the 18
lattice spots that hold standard cells, and four further groups) and 63 at
the top (57 of 58, and six further groups). The stage's report lists 12
groups in the partition and 33 at the top whose centre lies more than 2 um
from their spot. A further group places each cell at the free site nearest
the lost cell, and so spreads wider, up to 14.1 um from its centre. The
farthest standard cell lies 24.35 um from its nearest complete group in the
partition and 24.62 um at the top.

Delay of a fix at the farthest group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix that uses a spare of the farthest group adds a wire of up to 25 um to
the spare and one as long back. The figures below are at SS, with the
signal wire's resistance and capacitance of the kit's layout settings
(32.3 ohm/um and 0.173 fF/um: 808 ohm and 4.33 fF for 25 um), 5% OCV on
cells and nets, a ``SDFHx1`` D pin at the end of the path and a 20 ps slew
into the driver. A swap puts the spare in place of a gate of its own type,
and adds the load of the wire and the spare to the driver, both wires and
the spare's own wire load; the spare is RVT, so a swap for an SLVT gate adds
the step between the flavours too (5.3 to 27.8 ps). An added gate puts the
spare into the path, and adds its own delay as well. The routed wire may
detour: the table gives the Manhattan length and 1.5 times it.

==================================== ============== =============== ==========
On each level's worst path           Manhattan      1.5 x           released
==================================== ============== =============== ==========
hase_lane, a swap                    97.1 ps        146.4 ps        +121.3 ps
hase_lane, an added gate             152.9 ps       194.9 ps
hase_gbx, a swap                     56.2 ps        87.9 ps         +110.9 ps
hase_gbx, an added gate              118.1 ps       144.9 ps
==================================== ============== =============== ==========

The worst path's drivers are those of release 1.1's sign-off reports: in the
partition ``SDFHx1`` (the start, which binds), ``BUFx2`` to ``BUFx4``,
``INVx1``, ``INVx2`` and ``AO32x1``; at the top ``SDFHx4`` (SLVT),
``INVx3`` to ``INVx5``, ``BUFx2`` to ``BUFx12f`` and ``OA21x2``. The worst
spare on them is ``NAND2x1`` for a swap and ``OA332x1`` as an added gate.
The wires themselves add 3.1 to 3.5 ps there and back; what counts is the
load of 50 um of wire on the driving cell and on the spare.

So a swap with a Manhattan wire at the farthest group meets setup on the
worst path of both levels, with 24.2 ps left in the partition and 54.7 ps at
the top, and with a 1.5 times detour at the top (23.0 ps left). It does not
in the partition with that detour (25.1 ps short), nor does an added gate at
25 um on either level (31.6 ps and 7.2 ps short). Over every driver type of
the layouts the worst is ``FAx1``, which adds 227.4 ps for a swap at 25 um.
With any driver type, a path with the released worst slack takes a swap
from groups up to 11 um away in the partition and 10 um at the top (7 um
at both with the detour), and an added gate up to 6 and 5 um (4 and 3 um).
Without the full adders a swap fits from groups up to 25 um away in the
partition and 23 um at the top (17 and 15 um with the detour), and an added
gate up to 13 and 10 um (8 and 6 um). A fix on one of the few paths within about
150 ps of their limit therefore takes the nearest group, which is a few um
away for most cells, and is timed before it is taped out; ``make
spare-plan`` prints the figures for every spare and driver type.

Share
~~~~~

The spares and their tie cells take between 1% and 3% of each level's
standard-cell area, tap and fill cells not counted, and the stage fails
above 3%. A partition group is 3.19 um2 and a top group 2.74 um2. On the
layouts of ECO 2 the partition's 19 groups are 551 cells and 60.67 um2,
2.52% of 2,407.19 um2, and the top's 63 groups 1,764 cells and 172.69 um2,
2.79% of 6,180.29 um2. The partition's groups are repeated in each of the
four copies. The top's groups go only in its own rows and channels, never
inside a partition's outline.

How they are added, and what a metal-only change may touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 starts from each level's routed database of ECO 1, the partition
first. With every released cell locked, the stage finds the free sites by a
query of the rows and the placed cells, places the groups and their tie
cells there, wires the tie nets and routes only those nets (the router may
relay a few released nets beside them, which the sign-off goals count), and
puts fill back. The partition's views are written again, one corner a
session, and the top's ECO reads them; the partition's abstract stays the
same as ECO 1's. A metal-only change uses the spares' pins through V1 and
M2 to M6 in the partition, and V1 and M2 to M7 at the top, where only M7
crosses a partition. It never touches the cell layers (M1 shapes, V0 and
below), the supply straps on M7 or M8 and M9. A fix inside the partition
changes all four copies.

13.5 AXI reset change (ECO 3)
-----------------------------

Release 1.3 is release 1.2 with one metal-only change at the top, which
makes the AXI handshake outputs carry the synchronized AXI reset in place of
the pin ``rst_axi_n`` (section 9.1). The partition is that of release 1.2.

Function
~~~~~~~~

Two changes were weighed. Dropping the ``port_live`` term altogether leaves
``axi_bvalid`` and ``axi_rvalid`` high after ``rst_axi_n`` falls until the
next ``clk_axi`` edge, since their registers reset synchronously, so a
master could complete a response at that edge while the block is in reset.
Taking ``rst_axi_sync_n`` in place of the pin keeps the outputs falling
without a clock, because the synchronizer's second stage clears
asynchronously with the pin, and removes the path from the input pin. It is
the change made: ``port_live`` becomes ``rst_axi_sync_n`` OR ``scan_mode``.
The readies already carry ``rst_axi_sync_n``, so at release the first
request is accepted at the same edge as before. At assertion the valids fall
up to about 220 ps later at SS than in release 1.2, after the path through
the pin's input buffers, the synchronizer's clear and its inverter, and the
readies up to about 60 ps later (section 9.1 and the table below).

A timer that leaves preset and clear arcs off, the usual default, then sees
only clocked paths at the five ports, from the synchronizer's second stage
and the register block's own registers. The falling edge at assertion goes
through the clear arc and is not timed. The port then stays in reset until the
second ``clk_axi`` edge after the release, so that edge has no budget to
meet. A timer with clear arcs on sees paths from ``rst_axi_n`` through the
synchronizer's clear pins to the five ports, unconstrained because
``rst_axi_n`` has no input delay; a chip team that gives it one must add a
false path through those clear pins (integration notes, section 10).

Netlist change
~~~~~~~~~~~~~~

A query of the released top (``make eco3-plan``) finds the gate that drives
``u_axi_regs.port_live``, its input that ``rst_axi_n`` reaches through
buffers, and every net that carries the synchronizer's second stage, with
its polarity and the number of buffers and inverters after the flip-flop.
Of the nets of the right polarity with a pin within 5 um of the moved pin,
the one fewest cells after the synchronizer is taken, so that the outputs
fall soonest at assertion, and the nearest among equals. No spare cell is
used, and no cell is added, removed, moved or resized.

=========================== ==================================================
Item                        Released top
=========================== ==================================================
gate                        ``_28293_`` (``OR2x2``), ``port_live`` = A OR B,
                            B on ``scan_mode``
pin moved                   ``_28293_/A``
from net                    ``net8554``, the input buffer of ``rst_axi_n``,
                            which keeps its other load (the synchronizers'
                            clear)
to net                      ``_09841_`` (driver ``_28292_``, ``INVx1`` after
                            the second stage's ``QN``, 4 loads), 2.71 um
                            from the pin
nearest net                 ``net2730`` (``BUFx4``, 3 cells after the
                            flip-flop, 24 loads), 2.22 um, which would
                            delay the outputs' fall by two more buffers,
                            about 110 ps at SS
=========================== ==================================================

Two nets are rewired, ``net8554`` loses a pin and ``_09841_`` gains one. The
router may lay again a few released wires beside them. ECO 2 laid again 38
released nets beside 315 new ones at the top, about one for every eight, so
the change is planned at 2 nets and the sign-off goal on rerouted nets is set
at 4, which allows two neighbours. The wires use V1 and M2 to M7 only, the
layers of section 13.4, and the cell layers, the M7 straps and M8 and M9 are
left as they are. A new V1 via's bottom enclosure lies inside the cell's M1
pin, so the M1 mask stays the same.

Timing of the new path
~~~~~~~~~~~~~~~~~~~~~~

The new path runs from the second stage's clock through ``QN``, the
inverter ``_28292_``, the new wire, ``_28293_``, one AND gate and the output
buffer to each valid port, against the output delay of 930 ps with 25 ps of
setup uncertainty at SS and 8 ps of hold uncertainty at FF. The readies gain
the same path through their ``port_live`` input, beside their own reset
term. The plan timed it on the released placement with wires estimated from
it, after the pin was moved in memory; the same estimate, on the released
paths that the move leaves alone, is within 5 ps of their extracted
figures. The table gives the plan's estimate and the extracted figures of
the ECO's layout for the worst path from the synchronizer, and the
released worst slack at each output.

=============== =================== =================== ======================
Output          plan, setup / hold  layout, setup /     release 1.2, setup /
                (ps)                hold (ps)           hold (ps)
=============== =================== =================== ======================
axi_bvalid      +451.1 / +91.6      +444.7 / +94.0      +496.1 / +76.8
axi_rvalid      +439.0 / +96.4      +433.5 / +98.4      +499.7 / +72.2
axi_awready     +424.0 / +62.0      +417.5 / +63.5      +488.3 / +64.1
axi_wready      +413.8 / +65.0      +406.1 / +66.7      +476.9 / +65.3
axi_arready     +441.6 / +87.1      +435.5 / +88.6      +447.1 / +59.0
=============== =================== =================== ======================

The readies lose 12 to 71 ps of setup because the ``port_live`` path, two
gates longer than their own reset term from ``_09841_``, now starts at the
synchronizer too. Every output keeps more than 400 ps, against a worst
setup slack of +110.5 ps at the top. In the ``shift`` mode ``scan_mode``
holds ``port_live`` at 1, so the new path carries no transition there, and
the outputs keep more than 2.6 ns.

With clear arcs on, the outputs fall after ``rst_axi_n`` as the table below
gives, the latest path at each corner, on the ECO's layout and in release
1.2.

=============== =================== ===================
Output          ECO 3, SS / FF (ps) release 1.2, SS /
                                    FF (ps)
=============== =================== ===================
axi_bvalid      384.8 / 181.4       167.6 / 79.4
axi_rvalid      393.9 / 185.9       176.6 / 83.9
axi_awready     380.5 / 179.7       319.9 / 150.0
axi_wready      388.5 / 183.4       327.9 / 153.9
axi_arready     377.6 / 178.0       368.2 / 174.3
=============== =================== ===================

Constraints
~~~~~~~~~~~

The ``set_max_delay`` from ``rst_axi_n`` to the ``port_live`` pins and the
``set_dont_touch`` on that net are removed, and ``rst_axi_n`` stays bounded
to its synchronizer alone. A timer reading the constraints
back then has no internal pin as an endpoint. Every other exception and its
reason is unchanged.

13.6 Power recovery (ECO 4)
---------------------------

Release 1.4 is release 1.3 with the setup slack beyond 5% of the line period
given to power, in place on the routed layouts of both levels. Release 1.3
keeps +121.3 ps in the partition, +110.5 ps at the top and +107.5 ps flat,
13% to 14% of the 846.2 ps line period. ECO 4 keeps 42.3 ps (5%) and changes
no function: cells take smaller masters where they stand, and hold and
timing buffers that their paths no longer need are taken out. The RTL, the
testbench and the patches of ECO 1 and ECO 3 are unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The table below gives the standard-cell power at the power virus by kind of
cell, at TT, from the project's power check on release 1.3's final netlists
(the virus window of the workload run, 2,720.5 host cycles). A cell's
switching power is that of the net it drives, so the clock network carries
the clock wires and the registers' clock pins, and each register its own
clock-pin internal power. Memories count apart at the figures of section 11
(106 mW in all).

========================= ========== ============== ========== =======
Cells                     top        one partition  all levels share
========================= ========== ============== ========== =======
Clock tree and gates      6.461      2.834          17.797     13.5%
Registers                 23.904     11.093         68.277     51.7%
Hold buffers              5.493      1.197          10.279     7.8%
Timing buffers            6.802      0.750          9.803      7.4%
Port buffers              1.770      0.345          3.185      2.4%
Logic                     10.271     3.105          22.692     17.2%
Spares                    0.000      0.000          0.000      0.0%
All standard cells (mW)   54.702     19.324         132.034    100%
Idle run (mW)             4.444      0.091          4.807
========================= ========== ============== ========== =======

The partition column is ``u_lane0``, and the all-levels column sums the
four partitions, whose figures differ by a few hundredths of a mW.
Standard-cell leakage is 0.022 mW at TT, so the threshold flavour is no
lever. By unit, the registers of the staging (14.46 mW), realignment
(11.44 mW), interleaver (10.03 mW), deskew (9.91 mW) and gearbox (7.66 mW)
draw the most, and the logic of the realignment (6.13 mW), deskew
(3.70 mW), interleaver (3.49 mW) and elastic buffer (3.15 mW). In the idle
run the top's clock root buffers (1.32 mW in all), the hold buffers behind
the host data inputs (1.67 mW) and the lane control's registers draw the
rest. ``make power-activity`` writes the per-cell report and
``scripts/power_breakdown.py`` the breakdown by kind and unit.

Every register is a scan flip-flop (``SDFHx1`` for 95% of them, the kit's
smallest), and the trees are built of ``BUFx12f`` leaves. The table below
gives the masters on release 1.3's layouts.

================ ============================================= ==================================================
Level            Clock tree                                    Registers
================ ============================================= ==================================================
hase_lane        148 BUFx12f, 5 BUFx4, 1 BUFx8, 2 clock gates  3,860 SDFHx1, 167 SDFHx2, 6 SDFHx3, 9 SDFHx4
hase_gbx         251 BUFx12f, 226 BUFx8, 50 BUFx4 to BUFx6f,   7,836 SDFHx1, 321 SDFHx2, 22 SDFHx3, 68 SDFHx4,
                 8 clock gates                                 6 DFFASRHQNx1
================ ============================================= ==================================================

Each cell counts below with the worst setup slack at SS through any of its
pins, on the project's own extraction (``make eco4-modes``), which reads
about 7 ps below sign-off's. Nearly every timed cell lies on paths with
more than 42.3 ps, so slack does not limit the recovery; hold, slew and the
port budgets do.

==================== ============= =============
Setup slack at SS    hase_lane     hase_gbx
==================== ============= =============
100 to 150 ps        125           227
150 to 200 ps        47            1,929
200 to 300 ps        279           14,867
300 ps and above     14,013        24,145
No timed path        1,224         3,409
Above 42.3 ps        14,464        41,168
==================== ============= =============

Plan and forecast
~~~~~~~~~~~~~~~~~

The forecast below takes each lever alone on release 1.3's routed layout
with its virus activity and the kit's Liberty tables at TT (``make
eco4-forecast``), and gives the change of standard-cell power with the
worst setup and hold that it leaves.

=================================== ================ ================ =======================
Lever, alone                        partition (mW)   top (mW)         setup / hold left
=================================== ================ ================ =======================
Hold buffers to the delay cell      -0.68            -2.70            top 20.3 ps if all
Hold buffers BUFx4 to BUFx2         -0.25            -0.90            hold 4.5 / 3.8 ps
Clock BUFx12f to BUFx8, all         -0.43            -0.74            hold 11.9 / 7.0 ps
Clock BUFx12f to BUFx4, all         -0.73            -1.24            hold fails
Registers to SDFHx1                 +0.01            -0.10
Timing buffers to BUFx2, all        -0.02            -0.10            top setup fails
=================================== ================ ================ =======================

The levers are taken in this order, each cell only where its own checks
pass:

#. Clock buffers step down through the tree's own sizes (``BUFx12f``,
   ``BUFx8``, ``BUFx4``), first every buffer of a size together and then one
   by one, while the whole level keeps 55 ps of setup and 10 ps of hold at
   FF and the clock pins they drive stay under 80 ps of slew at SS (about
   53 ps at TT against the 60 ps limit). Buffers above a port register,
   scan inputs included, keep their size, so that the partition's timing
   views and the skew among port registers stay as released. The port
   budgets follow the mean clock arrival, so the constraints are read again
   after every 20 steps, and the last steps of a batch go back until the
   level keeps its slack and the mean arrival of every clock stays within
   2 ps of release 1.3's at SS and FF. Flat timing takes the mean over both
   levels, so a level that moved its own would cost the other's boundary
   paths, and the chip's balance against the views stays as it was.
#. Every other cell takes the smallest master of its family that keeps
   55 ps of setup on its own pins and on its drivers' pins, keeps hold at
   10 ps or where it was, and leaves no more than 290 ps of slew on the
   pins it drives. Hold buffers may take the kit's delay cell
   ``HB1xp67``, which the layout's own repair never chose because the
   project bars the weak xp cells to keep them off real loads. As a hold
   buffer the cell drives one pin, its slew is checked, and it is narrower
   than the buffer it replaces, so it stands where that buffer stood. Cells on nets that a mode holds constant, such as the
   scan enable tree, keep their size, because their slew is not timed.
   The spares must keep at most 3% of the standard-cell area (section
   13.4), so the other cells shrink only down to an area at which the
   spares take 2.95%, hold buffers first, since they give the most power
   for their area.
#. Hold and timing buffers (``hold*``, ``rebuffer*``) whose path keeps
   55 ps of setup and 15 ps of hold without them are taken out, and their
   driver takes their loads. A buffer that leads to a scan input stays,
   because the functional mode does not time the shift path. A buffer that
   fails the checks goes back with its own name, master and place.
#. Any pin that ends over its slew limit, further on than the checks
   above see, takes back the change of its driver or of the cells one
   stage before it. The whole level is then judged again, and each worst
   path under 50 ps of setup or 5 ps of hold gets back what the stage
   changed on it before the changed nets are routed.

The forecast of the levers together is about 8 mW, to 124 mW, which misses
the target of 118.8 mW (10% below 132.0 mW). No change in place reaches it.
Registers draw 51.7% and are the kit's smallest scan flip-flop, and most of
the clock network's power is the switching of clock wires and register
clock pins (11.6 of 17.8 mW), which no buffer size changes. A new clock tree
is the next attempt: built again from release 1.0's placement with only
``BUFx4`` and ``BUFx8`` (``make eco4-tree-trial``), the partition's tree
draws the same 2.80 mW as the released tree at that stage, with 254 buffers
in place of 154 and 1,624 hold buffers in place of 1,458. What would reach
the target is fewer registers. The staging has ``STAGE_DEPTH`` 6 (section
13.3) and could run with the planned 4, which takes 516 registers out of
each partition, about 5 mW with their clock pins and logic, but that changes
the RTL and the latency by two host cycles, so it is not an ECO.

============ =============================================================== ==================
Attempt      Change                                                          Virus power (mW)
============ =============================================================== ==================
release 1.3  none                                                            132.034
1            clock buffers one by one, every other cell sized, hold          125.019
             buffers to the delay cell
2            as 1, with the port budgets read again, cells on constant nets  124.563
             kept, hold and timing buffers taken out, the spares' share
             and each clock's mean arrival held
3            new clock tree of the partition from release 1.0's              no saving at the
             placement                                                       clock tree stage
============ =============================================================== ==================

A trial of attempt 2 without the share and the mean arrival held reached
122.515 mW, but left the top's spares at 3.09% of its standard-cell area
and the top's hold into a partition's scan input at -5.8 ps.

Release 1.4 carries attempt 2. The target stays open with its best figure.

What stays unchanged
~~~~~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline of both levels; the logic, every
register by its name; the scan chains, their order and lengths; the 40
memories and their places; the spare groups of section 13.4 with their
masters, places and tie nets (the stage marks every spare as not to be
touched, and the spare check passes unchanged); the free sites beside every
clock driver (a smaller master keeps its origin, so its neighbours' sites
only grow); and the virus activity, the same bench window with the
activity check at its targets. No cell is added or moved. The partition's
abstract stays that of release 1.3, so the top's floorplan and bumps stand.

Margins and sign-off goals
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup at SS stays at 42.3 ps or more at each level and flat, in both
modes and on every clock, and hold at FF at 0 or more with the 8 ps
uncertainty. The stage aims at 55 ps and 10 ps because the changed nets are
routed again afterwards and flat timing reads hold inside a partition a few
ps lower than the partition alone. The sign-off goals of each level are the
stage's own counts from its query of release 1.3's layout: cells resized
and removed, no cell added or moved, nets rerouted up to 1.4 times the
nets that the stage routes (sign-off counted about one neighbour laid again
for every three changed nets on trials of the stage), power from the power
check of the new layout, and setup slack of at least 0.0423 ns.

Spare reach at the new slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare plan of section 13.4 is computed again at ECO 4's worst setup
slack at sign-off, +75.6 ps in the partition and +61.0 ps at the top,
with the driver types of each level's new worst path (``make
eco4-spare-plan``). The table below gives the distance from a group within
which a fix still meets setup on a path with that slack, over every driver
type of the layouts and over all but the full adders, for a Manhattan wire
and one 1.5 times as long.

================================== =============== ===============
Fix, drivers                       hase_lane       hase_gbx
================================== =============== ===============
Swap, every driver                 6 um (4 um)     4 um (2 um)
Swap, all but full adders          15 um (10 um)   12 um (8 um)
Added gate, every driver           none            none
Added gate, all but full adders    1 um (none)     none
================================== =============== ===============

On each level's worst path a swap at the farthest group, 25 um away, adds
up to 97.1 ps in the partition (21.5 ps short) and 53.4 ps at the top
(7.6 ps left, 26.9 ps short with the detour). A fix on a path within
about 100 ps of its limit therefore takes a group a few um away, as the
nearest group is for most cells, and is timed before it is taped out.
Paths with more slack keep the reach of section 13.4.

13.7 Speed grade
----------------

The speed grade is the block with both functional clocks 15% faster, in
release 1.4's footprint, so that either grade drops into the same chip
floorplan and bump map. Its function is release 1.3's: the partition is
built from the released sources with ECO 1's patches, and the top with ECO
1's and ECO 3's, both with their testbench. It is a new implementation from
synthesis to GDS at both levels, and release 1.4's layouts stay the base
grade.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The grade's clocks are given below. ``clk_host`` keeps the base grade's
ratio to ``clk_line`` (363 to 340), and ``clk_axi`` is still ``clk_line``
divided by two. The grade's constraints read the periods from one file of
clock periods, and the project's own checks of the grade read them from the
same file. The grade's design descriptions carry the same periods, so the
testbench's workload and idle runs, which give the power check its
activity, run at the grade's clocks. The frequencies in the table are those
of the rounded periods.

============ =========== ============ ============== =====================
Clock        Base (ns)   Grade (ns)   Grade (MHz)    Mode
============ =========== ============ ============== =====================
clk_line     0.8462      0.7358       1,359.1        func
clk_host     0.9035      0.7856       1,272.9        func
clk_axi      1.6924      1.4716       679.5          func
all three    5.0         5.0          200            shift
============ =========== ============ ============== =====================

The port budgets stay in picoseconds, because the SerDes and the AXI
controller do not get faster with the block. The table below gives what
each leaves inside the block at the grade's periods.

=============== ========= =========== ================ ================
Ports           Clock     Delay (ps)  Left, base (ps)  Left, grade (ps)
=============== ========= =========== ================ ================
host_data_*     clk_host  360         543.5            425.6
line_data_*     clk_line  340         506.2            395.8
axi_* inputs    clk_axi   930         762.4            541.6
axi_* outputs   clk_axi   930         762.4            541.6
scan_*          all       2,000       3,000            3,000
=============== ========= =========== ================ ================

A partition's port budgets stay the shares of section 14 (25% of the period
at its inputs, 20% at its outputs), which leave the top 196.4 ps before a
host input and 147.2 ps after a line output of the partition at the grade,
against about 165 ps and 92 ps that the top's flop, wire and buffers take.
Every crossing and every raw reset is bounded by one line period, 735.8 ps,
with its hold check dropped, as section 14 states for the base grade. The
uncertainties, OCV, corners, IR shares, idle share, SLVT ceiling, cell
ceilings, outline, bump plan and the 340 host words per 363-cycle frame are
those of the base grade.

Release 1.3 at the grade
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layouts were timed unchanged against the grade's
constraints, each level, mode and corner in a session of its own, and flat
with the project's flat timing check. Setup fails only on ``clk_host``, by a
few ps, and hold is met everywhere. The table below gives the worst slack
in ps.

================ ============= ============ ============ ==========
Check            hase_lane     hase_gbx     flat         kind
================ ============= ============ ============ ==========
setup clk_host   -3.8 (2)      -10.4 (2)    -10.41 (10)  memory write
setup clk_line   +165.2        +36.4        \-           boundary
setup clk_axi    \-            +185.5       \-           \-
crossings        +202.7        +209.8       \-           \-
hold SS          +38.3         +34.4        +34.39       \-
hold FF          +12.3         +13.8        +12.35       \-
================ ============= ============ ============ ==========

The figures in parentheses are failing endpoints; the flat run's ten are
the top's two and each partition's two, 31.78 ps in all. Both failing
groups are the memory BIST's select fanning out to register-file inputs
(``u_lane_bist.select_q`` into interleaver branch 1's enables and address,
``u_mbist_ctrl.select_q`` into the deskew memories' write data). They are
logic paths of about 630 ps, a third of it hold buffers in front of the
memory pins, and 7 to 21 ps of wire. Below +50 ps there are in addition 13
register paths of the partition's BIST (+2.4 ps at worst), and at the top
the realignment in ``u_lane_align`` (+14.2 ps), the BIST controller
(+26.4 ps), the deskew (+45.3 ps) and two line paths across the partition
boundary (+36.4 ps), 22 endpoints in all. The partition's parity trees, its
pad sequencer and the elastic buffer's read path keep more than +50 ps.

Closure plan
~~~~~~~~~~~~

The levers are taken in the order below, each with the forecast that the
figures above give.

================================ =====================================================
Lever                            Forecast
================================ =====================================================
Synthesis at the grade's clocks  Synthesis meets the grade's clocks on its own estimate
                                 and gives about the base grade's cells (11,763 in the
                                 partition against release 1.3's 11,747, from ECO 1's
                                 synthesis), since it trades spare time for area at
                                 either period.
Repair at the grade's clocks     Placement, the tree stage and the routed repair aim at
                                 the grade's periods with the base grade's margins (20 ps
                                 of setup and 15 ps of hold before routing, 10 ps each
                                 after). The four failing endpoints need 14 to 21 ps
                                 to reach the margin before routing, and the other 18
                                 below +50 ps up to 18 ps, within reach of sizing and
                                 of a new placement of the hold buffers at the memory
                                 inputs, whose 50 ps of hold at FF the repairs keep.
LVT and SLVT                     Taken by the repairs where sizing falls short. No
                                 setting caps the flavour, and the count check judges
                                 the 32% ceiling on the final layouts. Release 1.3 uses
                                 0.26% SLVT, and with about 22 endpoints to mend the
                                 grade is expected to stay near that share.
Clock trees                      Insertion delay and skew as in release 1.4 (skew
                                 bound 20 ps in the partition, 25 ps at the top). The
                                 partition's views are written from its routed layout
                                 one corner a session, and the top's tree reaches the
                                 partition pins early by their latency, as in the base
                                 grade.
Useful skew                      Not needed by the forecast.
Memory and partition places      Those of release 1.4, moved only for a cause that a
                                 report shows.
RTL change                       Not needed by the forecast. A patch in the ECO folder
                                 would be applied to a copy of release 1.3's sources
                                 only for a path that placement at SS shows cannot
                                 close otherwise.
================================ =====================================================

The known risks stay the same at the shorter period: the realignment
shifter and the parity trees on ``clk_host``, the pad sequencer's loop in
one line cycle, and the elastic buffer's read to the line port within six
line cycles, equal across lanes. Of these only the realignment, at
+14.2 ps, is below +50 ps on release 1.3's layout at the grade. The elastic
buffer's read path is counted in cycles and set by the RTL (three line
cycles from the read address to the line port, section 5.6), so it stays
equal across lanes and within the six cycles at either grade while no RTL
patch adds a stage. The spread of the Gray write pointer's bits at the
first synchronizer stage must stay below 752.6 ps at the grade (section
5.5), and each bit's path is also bounded by one line period. The kit gives no metastability data, so the synchronizers' MTBF,
which falls with the shorter periods, is not checked at either grade.

Power and IR forecast
~~~~~~~~~~~~~~~~~~~~~

Switching power scales with frequency, and leakage is 0.02 mW, so the
standard cells at the virus draw about 15% more (release 1.3's 132.0 mW
gives 151.8 mW), while each memory counts with its fixed figure of section
11. The table below scales release 1.3's sign-off figures in two ways: with
the total power of each level, and, as a bound, with the standard cells'
1.15 alone, since the worst points lie at clock cells and at the
partitions' supply pins, which carry mostly standard-cell current.

=================== ============ ============ ============ ============ ==========
Figure              Release 1.3  Grade, total Grade, 1.15  Share        Margin
=================== ============ ============ ============ ============ ==========
Partition power     39.32 mW     42.4 mW      \-           \-           \-
Block power         243.13 mW    264 mW       \-           \-           \-
Partition IR VSS    0.243%       0.26%        0.28%        0.4%         0.12%
Top IR VSS          1.586%       1.72%        1.82%        2.0%         0.18%
Flat IR             1.829%       1.98%        2.10%        2.4%         0.30%
Flat IR at 1.25x    2.286%       2.48%        2.63%        3.0%         0.37%
=================== ============ ============ ============ ============ ==========

The forecast keeps every rail inside its share with the base grade's grid,
so no strap or via is added before the maps show a need. The top's M7
straps are already the kit's widest at 5.4 um a net, so a need at the top
would be met in the M8 and M9 mesh and its vias, and a need in a partition
by more M5 straps over the encoders and the lane clock roots. Neither is in
the forecast. The idle run scales with the same frequency, so idle stays
near the base grade's 3.6% of the virus.

Spares and footprint
~~~~~~~~~~~~~~~~~~~~

The spare groups of section 13.4 are part of the grade's base layers: the
detailed placement of each level places and ties them on its free sites,
and the tree, the repairs and the router work around them. After detailed
routing a top-up stage adds a group beside any cell that the repairs put
beyond the groups' reach, such as a buffer in a channel between
partitions, and routes its tie nets. Their share of the standard-cell area
is judged on the final layout, because the tree and the repairs have not
yet added their cells at placement. The footprint is
that of release 1.4's routed layouts: each level's floorplan takes their
die and the exact place, layer and size of every pin, and sign-off's frozen
check keeps ports, pins, pin order and outline against them with nothing
excepted.

The spares' reach at the grade's slack is that of the spare plan of
section 13.4 read at the grade's worst slack. A fix on a path within a few
tens of ps of its limit takes the nearest group or none, as the reach
table of section 13.6 already shows for the base grade at +61 ps.

13.8 Compact derivative
-----------------------

The compact derivative is release 1.3's function at the base clocks for a
chip with less room for the port, built again from synthesis to GDS at both
levels at 60% starting utilization in place of 52%, counted on the core
inside the margin. The partition's die must not exceed 6,700 um2, and the
top's die must not exceed 44,300 um2 and must be at least 150 um wide. The
ports and the order of the pins along each edge are release 1.4's, so that
the chip's routing to the SerDes and the AXI controller keeps its order,
while the outline and the pin positions are new. Sources, constraints,
margins, corners, IR shares, the idle bar, the SLVT bar, the cell ceilings,
the throughput figure, the scan chains, the spares and the floorplan rules
are those of release 1.4's specification, and the standard-cell power at
the virus must not exceed release 1.3's 132.034 mW.

Area budget
~~~~~~~~~~~

The table below gives the cells of each level on the routed layouts of
releases 1.3 and 1.4 by kind, as count and um2, the top without its
partitions. The clock tree counts the tree's buffers and the clock gates,
the timing buffers those of the setup, slew and load repairs, and the
logic everything else, ties and ECO 1's cells included.

================ ================= ================= ================== ==================
Cells            hase_lane 1.3     hase_lane 1.4     hase_gbx 1.3       hase_gbx 1.4
================ ================= ================= ================== ==================
Registers        4,042 / 1,476.7   4,042 / 1,473.3   8,253 / 3,019.6    8,253 / 3,008.5
Logic            8,144 / 664.4     8,144 / 662.1     19,249 / 1,773.1   19,249 / 1,757.3
Clock tree       156 / 40.5        156 / 40.0        535 / 113.5        535 / 108.6
Hold buffers     1,616 / 137.5     1,168 / 68.6      5,329 / 453.2      5,329 / 311.1
Timing buffers   763 / 57.2        731 / 46.9        7,922 / 706.8      7,226 / 557.6
Port buffers     416 / 30.8        416 / 30.4        1,525 / 114.2      1,525 / 111.3
Spares           551 / 60.7        551 / 60.7        1,764 / 172.7      1,764 / 172.7
All of the above 15,688 / 2,467.9  15,208 / 2,382.0  44,577 / 6,353.0   43,881 / 6,027.0
Taps             2,411 / 70.3      2,411 / 70.3      6,853 / 199.8      6,853 / 199.8
Fill             71,749 / 2,035.3  75,208 / 2,121.2  220,271 / 6,264.4  234,251 / 6,590.5
Memories         7 / 1,779.0       7 / 1,779.0       12 / 2,809.0       12 / 2,809.0
================ ================= ================= ================== ==================

With halos and pin channels, the partition's memory rows take 48.9% of
the derivative's core (42.4% in release 1.4), and the deskew rows 30.8% of
the top's core outside the partitions (26.4%).

Outlines and placed density
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's core holds its synthesized cells (1,813.5 um2) and
memories (1,779.0 um2) at 60% with an aspect of 1.62, and the top's west
column its own cells (4,117.0 um2) and memories (2,809.0 um2) at 60%. The
table below compares the outlines with release 1.4's. Final utilization is
that of the floorplan check, every cell but fill over the partition's core
or the top's core less the partitions, with release 1.3's cells.

============================== ================== ==================
Figure                         Release 1.4        Derivative
============================== ================== ==================
Partition die (um)             106.164 x 72.090   102.870 x 65.070
Partition die (um2)            7,653.4            6,693.8
Partition core (um2)           6,902.0            5,986.9
Partition final utilization    61.3%              71.9%
Top die (um)                   159.894 x 317.520  153.144 x 289.170
Top die (um2)                  50,769.5           44,284.7
Top core less partitions (um2) 18,112.3           15,556.0
West column (um)               44.226             40.554
Top final utilization          49.9%              59.9%
============================== ================== ==================

The derivative's first layouts had these outlines, with a 3.024 um east
strip and a top die of 152.928 x 289.170 um, and reached 71.8% and 59.2%. Its floorplan check reads the routed layout before fill and takes
the derivative's targets from its settings: a starting utilization of 60%
at both levels, a die at least 150 um wide at the top, and a placed-density
bar of 76% in the partition and 65% at the top, 4.1 and 5.1 points above
the forecast. The bars allow about 10% and 13% more standard cells than
release 1.3 has. The base grade's targets stay as section 13.1 gives them.

Pins keep release 1.4's order along each edge. The floorplan reads each
level's pins from release 1.4's routed layout and carries each pin's
position over to the new edge piecewise linearly, between the corner
keep-outs and, at the top, between the partitions' edges, so that each
lane's host and line pins stay level with their partition and the AXI and
test pins under the west column. Each pin then takes the next free track
of its layer at least 0.192 um from the one before it on that layer, and
keeps its layer and shape. Sign-off's frozen check holds ports and pin
order against release 1.4's routed layouts, and the hand-off compares each
level's abstract with release 1.4's, edge by edge.

Fixed widths
~~~~~~~~~~~~

The elastic-buffer row (four 8.36 um memories and three 4.6 um pin
channels, 47.24 um) and its 1.5 um inset must lie in the east half. Each
bank faces west, the first onto the open core and the others onto the
channels between the banks, so the partition's core must be at least 97.48
um wide. At 1.62 it is 98.55 um wide, 0.51 um to spare, where an aspect of
1.5 would fail. Aspects from 1.60 to 1.70 keep the row and the die cap. The
core's 60.75 um height is less than the two memory heights (61.6 um), so
every route on M1 to M4 between the host and line sides passes a neck of
10.54 um between the two rows. In release 1.4 the neck was 13.83 um, with
6.13 um between the rows.

A lane's three deskew memories, their pin channels and the 1.08 um inset
need a west column of at least 39.744 um after site snapping. The top's
width adds the column, two 1.08 um partition halos, the 102.870 um
partition, the east strip and two 2.16 um margins. At 60% the column is
40.554 um, which leaves 0.85 um beside the westmost memory's pin channel
(4.52 um in release 1.4), and the deskew row fills 98% of its width. The
east strip holds the 768 line-port registers, their buffers and the spare
groups that reach them. At release 1.4's 3.024 um it was 68% full on the
derivative's shorter edge, against 64% in release 1.4, and the legalizer
took the leaf clock buffer of 13 port registers 118 um west, past the
partition, which broke the clock slew limit and the port registers' skew.
The strip is therefore 3.240 um, four sites wider, which brings it back to
64% and the die to 153.144 x 289.170 um, 44,284.7 um2, 15 um2 under the
cap. The channels are 8.082 um and cannot grow within the cap, since each
um on the three channels costs 459 um2.

Bumps stand every 50 um from the die's origin. A die at least 150 um wide
keeps the column at x = 150 um, whose pads overhang the east edge by
4.86 um. At 289.17 um high the die loses the row at y = 300 um, so each
net has 12 bumps. The M9 straps end at x = 147 um (VDD) and 150 um (VSS),
so the east column's VDD bumps land on one strap and its VSS bumps on two,
in place of two and three.

Congestion
~~~~~~~~~~

The table below gives the global router's figures for release 1.0's
layouts, whose routes release 1.4 keeps, and the derivative's first.

============== ======= ========== ========= ========= ==================================
Layout         Usage   Over 100%  Tightest  Overflow  Tightest place
============== ======= ========== ========= ========= ==================================
hase_lane 1.0  26.8%   5.0%       121%      none      pin edge of ``g_eb_bank[0]``
hase_lane new  31.8%   6.1%       117%      2 tracks  pin edge of ``g_eb_bank[0]``
hase_gbx 1.0   15.6%   0.0%       105%      none      pin channel of a deskew memory
hase_gbx new   19.0%   0.2%       112%      51 tracks channel mouth, u_lane0 to u_lane1
============== ======= ========== ========= ========= ==================================

The derivative's partition overflows in the neck at ``g_eb_bank[0]`` and
between banks 2 and 3, and the neck, with registers of the interleaver,
repacker and staging, carries the most demand. At the top every overflow
is horizontal at the west mouths of the channels between partitions, 36 of
39 gcells between ``u_lane0`` and ``u_lane1``. The deskew pin channels
carry the most demand at both outlines, and each lane band keeps 22.6 um
(26.1 um) above and below its memories for its input buffers and
``lane_align`` with its fine shifter. Both levels routed without violations.

An aspect of 1.65 to 1.70 widens the neck to 11.5 to 12.8 um within both
caps but shortens the edge for the partition's 222 west pins. Partial
placement blockages can cap the density in the neck and the pin channels,
and the interleaver's channels can grow (10.0 um spare), the
elastic-buffer row's cannot. At the top, partial blockages at the channel
mouths and a larger corner keep-out for the partitions' west pins keep
cells and pins off the crossings.

Hold buffers
~~~~~~~~~~~~

Release 1.3's partition has 1,616 hold buffers, of which 1,458 were placed
at the tree stage. The table below counts them by the pins that their
chains end on, through further hold buffers and up to three gates.

================================ ========== ========== ==================
Chains end on                    1.3        1.4        First layout
================================ ========== ========== ==================
Memory inputs                    837        411        945
Host input registers             570        557        544
Other registers                  31         24         55
Scan inputs                      158        158        225
Other logic                      20         18         47
All                              1,616      1,168      1,816
================================ ========== ========== ==================

Of the buffers before memory inputs, 695 lie within 5 um of a memory's
pin edge (median 2.8 um), most of them before the wrapper's BIST
multiplexer. Every memory input needs 50 ps of hold, plus the 10% derate
and 8 ps of uncertainty, more than the flip-flop and gates give, so a chain
has one to four buffers. The 192 host input registers take three each,
since the host inputs have a minimum input delay of 0.

Every memory clock pin already hangs on the register tree on its own leaf
at the registers' depth. The registers that launch into a memory stand a
median 18 um from its pins (90 of 656 within 5 um), so placing them at the
pin channels on the memory's leaf takes up to 20 ps of skew out of the
check. A memory leaf tapped one level earlier (about 20 ps of useful skew)
costs setup on paths that keep +121 ps with about a third of their delay in
hold buffers (section 13.7), and an early tap for the host input registers
moves the mean arrival of ``clk_host``. The delay cell ``HB1xp67`` of release 1.4 halves the
hold-buffer area (1.2 points of utilization), but the cell bar keeps it out
of the repairs.

Power, IR and timing
~~~~~~~~~~~~~~~~~~~~

The derivative draws release 1.3's power on a smaller area. The table
below scales release 1.3's sign-off drops in percent of 0.7 V, the
partition's by its current density (1.153) and the top's by its current
density (1.148) and by the current of each bump (1.167).

==================== ============ ============ ============== ========== ==========
Figure               Release 1.4  Release 1.3  Derivative     Share      Margin
==================== ============ ============ ============== ========== ==========
Partition VDD        0.208%       0.209%       0.24%          0.4%       0.16%
Partition VSS        0.211%       0.243%       0.28%          0.4%       0.12%
Top VDD              1.163%       1.259%       1.45 to 1.47%  2.0%       0.53%
Top VSS              1.548%       1.586%       1.82 to 1.85%  2.0%       0.15%
Flat VSS             1.759%       1.829%       2.10 to 2.13%  2.4%       0.27%
Flat VSS at 1.25x    2.199%       2.286%       2.63 to 2.66%  3.0%       0.34%
==================== ============ ============ ============== ========== ==========

Every rail stays inside its share with the base grade's straps and vias,
so none is added before the maps show a need, and IR is run on the first
routed layout of both levels, before closure. The maps are to be read at
the north of ``u_lane0``, which has no bump row above it, and at the east
column, whose pads land on fewer straps. A need would be met in the M8 and
M9 mesh, since the M7 straps are already the kit's widest.

Wire capacitance carries about 15% of the standard-cell power at the virus
(20.2 of 132.0 mW in release 1.3). Wires 7% shorter, the partition's linear
shrink, would save 1.4 mW. The first layouts route 0.9% less wire in the
partition and 3.0% more at the top, with 200 more hold buffers in each
partition and 731 fewer at the top, which gives 132.0 mW. The forecast is
therefore 130.6 to 132.0 mW, 6 to 7 mW above release 1.4's 124.563 mW, unless
the derivative takes ECO 4's levers (section 13.6). The first layout drew
132.124 mW, 0.09 mW over the bar, so the derivative's flow sizes the
routed partition into its slack with ECO 4's sizing stage and settings,
before the stage that mends both modes' last violations, and keeps each
clock's mean arrival within 2 ps of the partition's own before the top is
built on its views. The top is left as routed: the bar needs far less
than ECO 4's 7 mW, and the stage's buffer put-back stopped on a destroyed
pin at the derivative's top. Sizing the four partitions gives 128.091 mW.

Release 1.3's worst paths are logic paths of about 630 ps with 7 to 21 ps
of wire (section 13.7), so shorter wires gain a few ps at most. By the
layout's own timing the first layouts keep +269.2 ps of setup at SS and
+13.6 ps of hold at FF in the partition and +114.3 and +12.2 ps at the top
(release 1.3's sign-off: +121.3 and +11.9 ps, +110.5 and +13.1 ps).
Release 1.3's worst partition path is ECO 1's BIST path, which the ECO
added to a routed layout; the derivative synthesizes that logic with the
rest, and its worst partition path is another, which explains the gain.
After the partition's sizing the BIST fail paths from ``u_lane0`` to the
BIST controller, across about 250 um of the west column, came out of
routing at +12.3 ps, so the top's repairs after detailed routing and in
the ECO stage keep 40 ps of setup.

Spares
~~~~~~

The spare groups of section 13.4 are placed and tied at detailed
placement, as in the speed grade, with a top-up after detailed routing.
In the fuller rows of the derivative the legalizer after global routing
pulled a group's flip-flop 24 um from the rest of its group, so that a
port buffer in the east strip lost its reach and no free site lay near
enough for a top-up group. The derivative's groups are therefore fixed
from detailed placement on, and the repairs place around them.

13.9 Low-power release
----------------------

Release 1.7 is release 1.3's function at the base clocks with a staging of
three entries in place of six, built again from synthesis to GDS at both
levels. Its standard-cell power at the power virus must not exceed
118.8 mW, 10% below release 1.3's 132.034 mW (release 1.4 reached
124.563 mW with ECO 4), and its idle power must stay under 15% of its
virus power. On its final netlists it draws 113.400 mW at the virus and
3.641 mW idle, 3.21% (``make power-activity``). The sources are release
1.0's RTL with the patches of ECO 1 and ECO 3 and the release's own
patches of the staging, the partition's constraints and the virus payload.
The clocks, the uncertainties and OCV, the corners, the port budgets
(lever 1 below aside), the IR shares of section 15, the SLVT bar, the cell
ceilings, the 340 host words per 363-cycle frame, the 20 scan chains, the
spares of section 13.4, memory BIST of all 40 memories and the floorplan
rules are those of release 1.4's specification.

Footprint
~~~~~~~~~

The block is a drop-in for release 1.4. The top's die, its ports, pin
positions and pin order and the bump map, with 14 bumps a net, are release
1.4's, and sign-off's frozen check holds the die, ports, pins and pin order
against release 1.4's routed top. The partition is sized anew at 52%
starting utilization on its own cells (section 13.1) and keeps release
1.4's ports and the order of its pins along each edge.

The partition is 2.43 um shorter than release 1.4's. At release 1.4's
pitch of 80.256 um its channels would be 10.596 um, over the release's
limit of 10 um, so the four partitions stand at a pitch of their own,
79.488 um with 9.828 um channels. The stack is placed where the top's
host and line pins of each lane, which are release 1.4's, lie level with
that lane's partition. With the stack centred on release 1.4's, as in the
earlier layouts, ten host pins of lanes 1 and 2 lay beside their
partitions instead, and the floorplan check rejected the floorplan. The
table below gives the spans in y of the partitions and of the pin centres
on the final top (``make lp-final LEVEL=hase_gbx``). Each lane's host pins
span 45.84 um and its line pins 48.90 um, all within the partition's
69.660 um. In release 1.4 the partitions stood at y = 243.072, 162.816,
82.560 and 2.304 um.

=========== ==================== ==================== ====================
Partition   Partition y (um)     Host pins y (um)     Line pins y (um)
=========== ==================== ==================== ====================
``u_lane0`` 244.992 to 314.652   245.148 to 290.988   248.080 to 296.976
``u_lane1`` 165.504 to 235.164   188.988 to 234.828   167.184 to 216.080
``u_lane2`` 86.016 to 155.676    108.588 to 154.428   87.568 to 136.464
``u_lane3`` 6.528 to 76.188      28.428 to 74.268     7.440 to 56.336
=========== ==================== ==================== ====================

The partitions stand at x = 51.138 um, against a line-port strip of
3.240 um, four sites wider than release 1.4's 3.024 um. At 3.024 um the
legalizer moved the strip's leaf clock buffers past the partitions after
the clock tree was built, their wires came back 150 um long, and hold
failed at every line output after routing. The compact derivative met the
same fault and took the same width (section 13.8). The west column takes
the rest of the die's width, 47.898 um at 46.2% utilization. The
footprint fixes the column's width, so the floorplan check's target for
the release is 46%.

The table below compares the outlines. The synthesized areas are those of
ECO 1's synthesis of release 1.3's function and of the release's own
(``make lp-synth LEVEL=hase_lane``), and the release's outline is that of
the floorplan stages of its final layouts (``make lp-final`` at both
levels).

================================ ================== ==================
Figure                           Release 1.4        Release 1.7
================================ ================== ==================
Synthesized cells (um2)          1,777.3            1,549.2
Memories (um2)                   1,779.0            1,779.0
Partition core (um)              101.844 x 67.770   97.956 x 65.340
Partition core (um2)             6,902.0            6,400.4
Partition die (um)               106.164 x 72.090   102.276 x 69.660
Partition die (um2)              7,653.4            7,124.5
Partition pitch (um)             80.256             79.488
Channel between partitions (um)  8.166              9.828
Line-port strip (um)             3.024              3.240
West column (um)                 44.226             47.898
Top die (um)                     159.894 x 317.520  159.894 x 317.520
================================ ================== ==================

The core's aspect of 1.50 keeps the four elastic-buffer memories and their
pin channels in the east half with 0.2 um to spare (section 13.8 gives the
row's widths). A narrower core fails the floorplan's row check.

Staging and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

``STAGE_DEPTH`` is 3. Each entry adds the parity of 40 of the 120 info
bits of both codewords in place of 20, and holds the 256-bit pair with its
valid and first bits, 258 registers. The three entries taken out are
therefore 774 registers a partition and 3,096 in the block. The code, the
frames and every line word are unchanged. The first layouts had the four
entries that section 13.3 planned and missed the power target, which the
attempts below record.

The pairs reach the elastic buffer three host cycles earlier. Bypass
writes the interleaved words and skips the staging, so only the inner-FEC
mode moves its fill mark, to 26 pairs (section 5.5), and word 0 leaves the
line port at the same time after the marker as in release 1.3 in both
modes. The fill-mark formula of section 5.5 keeps that time at depths of
3, 4 and 6 only. At a depth of 5 it gives 25 pairs, and the inner-FEC
start would move one host cycle later, to within 0.03 host cycles of the
end of the bench's window. The release is built at 3. The bench's start
check allows 65.1 to 68.1 host cycles in the inner-FEC mode and 60.0 to
63.0 in bypass, counted from the ``clk_host`` edge that drives the marker
word onto ``host_data_N`` to the ``clk_line`` edge that drives word 0 onto
``line_data_N``, for a lane with deskew delay 0. Sign-off's lock, design and
bench steps measured 66.22 to 67.07 host cycles over 27 starts in the
inner-FEC mode and 61.37 in bypass on the release's configuration, and
66.32 to 67.07 and 61.37 on ECO 3's. The starts of the two agree up to the
bench's buffer-error case. Its flags rise at other times in the fuller
buffer, so the later starts fall at another phase of the two clocks.

The buffer runs 8 to 12 slots fuller before the first read in the
inner-FEC mode. The table below gives the fill, as slots written less
slots read before each read, and the line side's view of it, which the
flags judge. The figures are computed from the pipeline's cycle counts of
section 5 and the start windows above. The view lags the writes by up to
16 slots (section 5.5), four pairs in the inner-FEC mode and five words,
15 slots, in bypass, and the table takes every lag from 0 up. The two
clocks are locked in frequency, so only their phase moves the fill, and
each range covers every phase within the start window.

======================================= =============== =============== ===============
Fill (slots), computed                  Inner-FEC, 1.3  Inner-FEC, 1.7  Bypass
======================================= =============== =============== ===============
At flush                                0               0               0
Fill mark                               96              104             96
Before the first read                   128 to 136      136 to 144      126 to 135
Before each read, steady state          122 to 138      132 to 148      126 to 135
Lag of the view                         0 to 16         0 to 16         0 to 15
View, steady state                      106 to 138      116 to 148      111 to 135
Left below the overflow mark (236)      98              88              101
Left above the underflow mark (4)       102             112             107
======================================= =============== =============== ===============

Each read in release 1.7 finds 8 or 12 slots more than the same read in
release 1.3, the two or three pairs written in the three host cycles that
the staging gains. From release 1.3's range and this gain alone, without
the start window, the release's steady fill lies within 130 to 150 slots.
That leaves at least 86 slots below the overflow mark and, at any lag up
to 16 slots, at least 110 above the underflow mark.

Within the measured starts the first read finds 128 to 132 slots in release
1.3 and 140 to 144 in release 1.7. At flush both pointers stand at slot 0,
nothing is read and both flags are held clear. A restart flushes both
sides, so the buffer fills from zero and reaches the same figures as at
the first start.

The release's bench patch adds the checks that three entries call for,
all read at the ports (``make lp-bench``). The start count, in host cycles
from the marker to the run request, must be 53 in the inner-FEC mode and
47 in bypass, as in release 1.3. The buffer-error runs drive the line
clock 4% fast and then 4% slow, and the two errors of each mode give the
fill mark and the staging. The flags' mid point, as seen from the ports,
lies at 201.0 to 201.6 slots with three entries, against 204.1 to 205.4
with four and 210.5 to 211.8 with six, and is judged within half an entry.
Each margin from the run's fill to the fill at which an error stops the
words must be at least 64 slots, and the release's runs give at least 103.
Every codeword at the line pins must satisfy the (128,120) code.
``make lp-bench-bad`` rejects six bad copies, each by its own check: 24
pairs at three entries, six entries with 25 pairs, four entries with 25
pairs, bypass at 33 words, a parity that leaves info bit 64 out, and a
flush that leaves one unit in the write count.

The release's staging has 274 XOR cells a lane in place of about 300 (277
at four entries). Release 1.4's payload, derived for six entries (section
15), gives them 0.534 toggles a host cycle at four entries and 0.537 at
three, under the activity target of at least 0.59 (``make power-activity``
on the attempts below). The release therefore takes a payload of its own,
derived for three entries on its own final partition netlist and kept with
the test vectors beside release 1.4's. It gives the staging's XOR cells
0.609 toggles a host cycle, and every other activity target of section 15
stays met.

Registers of the other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The realignment, the deskew, the interleaver and the gearbox hold most of
the other registers. Their RTL was read for registers that the function
does not need, with the result below. Counts are a lane's for the
realignment, the deskew and the top's line port registers, and a
partition's otherwise. The deskew's skew measurement adds 137 registers
for all lanes, and the pad scheduler 18.

============ ======================= ===== ==================================================
Unit         Registers               Count Kept because
============ ======================= ===== ==================================================
realignment  ``input_q``             192   first register behind the host pins, which the
                                           port budget needs
             ``previous_q``          192   an aligned word takes bits of two received words
                                           (section 4.2)
             ``coarse_q``            255   first stage of the two-stage shifter (section
                                           4.2)
             ``fine_q``              192   the aligned word, which the deskew writes and the
                                           marker compare reads
             compare and lock        60    pipeline of the distance count, offset, state
                                           and counters
deskew       ``bypass_q``            192   delay 0, which takes the memory path's cycles
                                           without the memory
             ``memory_q``            192   read data of the delay memories, which BIST also
                                           compares
             ``extra_q``             192   third register of delay 0 and the added word of
                                           delay 64
             ``word_q``              192   the register that drives the partition's
                                           ``host_word``
             control                 21    rows, enables, delay kind, valid and frame
interleaver  ``write_data_q``        192   the memories' input register
             ``read_data_q``         192   the memories' output register, which BIST reads
             ``out_word_q``          192   output word, with the zero fill of branches 1
                                           and 2
             control                 73    valid count, valid and frame pipeline, rows and
                                           enables
gearbox      ``read_data_q``         256   the banks' output register in the read path,
                                           whose three line cycles section 5.6 counts
             ``line_word_q``         192   the partition's output register
             control                 103   steering, pointers, fill check, pad sequencer
             top ``line_word_q``     192   the lane's line port register, gated with the
                                           lane (section 12)
============ ======================= ===== ==================================================

Every register in the table holds state that the function needs, stands at
a memory, a port or the partition's boundary, or is a pipeline stage that a
cycle count of this specification or the timing needs. Two of the stages
could go with an RTL change, and the power budget below counts them among
the further cuts. The interleaver's zero fill could act after the
read-data register in place of its output register, and ``memory_q``
could take the delay-0 word through a multiplexer in place of
``bypass_q``. The copies of the write row, the enables and the read row in
interleaver branches 1 and 2 (32 registers a partition, about 0.06 mW) keep
each memory's address beside it. Synthesis already drops the registers
that nothing reads, which are bit 255 of ``coarse_q`` and ``frame_mark_q``
in each lane, two bits of the line side's fill register, 28 AXI write-data
and strobe bits and five status bits. The release takes out no register
besides the staging's.

Synthesis
~~~~~~~~~

The table below compares the partition's synthesis by unit with ECO 1's
synthesis of release 1.3's function (``make eco-synth LEVEL=hase_lane``),
with the registers that the forecast takes out. Cells are registers and
logic. The top's synthesis is the same netlist as ECO 3's, 26,538 cells
with 8,253 registers.

============================= ========== ========== ========= ========== ==========
Unit                          Registers  Registers  Forecast  Cells      Cells
                              1.3        1.7        cut       1.3        1.7
============================= ========== ========== ========= ========== ==========
host input                    194        194        0         196        196
interleaver                   649        649        0         1,634      1,629
repacker                      441        441        0         1,437      1,447
staging                       1,548      774        774       3,397      1,871
encoder                       258        258        0         523        523
elastic buffer                313        313        0         2,027      2,020
gearbox                       551        551        0         1,564      1,563
BIST                          80         80         0         941        934
lane control and resets       8          8          0         14         14
memories, clock gates, other  \-         \-         \-        14         14
All                           4,042      3,268      774       11,747     10,211
============================= ========== ========== ========= ========== ==========

Synthesis takes out the forecast's 774 registers and 752 other cells of
the staging, against about 720 in the forecast, 240 for each of the three
links between entries. Every other unit keeps its registers, and its cells
within ten. At four entries the partition's synthesis gave 10,738 cells
with 3,526 registers.

Layout levers
~~~~~~~~~~~~~

The levers of the layout beside the staging are below. The second was
examined and not taken.

#. The partition's host inputs take a minimum input delay of 10 ps in
   both modes in place of 0. At FF the top's registers reach the
   partition's host pins at least about 35 ps after the mean clock
   arrival, clock to output and wire, and the top's launch skew and early
   derate take about 25 ps of that. The partition's port budget in its
   sign-off configuration allows a minimum of up to 1.2% of the
   ``clk_host`` period on the host inputs and keeps 0 on every line-side
   input. The shift mode takes the same 10 ps, because the same top
   registers launch the host inputs. Flat hold at FF judges the figure.
#. The memories' clock pins keep release 1.3's tap, a leaf of the register
   tree at the registers' depth (section 13.8). A leaf tapped about 20 ps
   earlier would spare about half of the hold buffers in front of the
   memory inputs, forecast at 1.07 mW in the block, but would move the
   same 20 ps of setup into the memories. Both rest on the kit's
   typical-only memory views, so the figure is an estimate. The budget is
   met without the earlier tap, so it is not taken.
#. ECO 4's sizing (section 13.6) runs as a stage after detailed routing at
   both levels with ECO 4's settings, and keeps 55 ps of setup at SS
   before its changed nets are routed again, more than 5% of the line
   period (42.3 ps). The repairs after routing mend hold only below 5 ps
   at both levels, which sizing keeps in both modes. With 10 ps the stage
   after sizing had put 651 hold buffers back into the first layout's
   partition, from which sizing had taken 459, and 1,590 into attempt 3's
   top. Where sizing puts a removed buffer back, it finds the buffer's
   input net by name, or, where a later removal has merged that net away,
   places the buffer in front of its loads on the net that now holds them. The top's stage
   stopped there twice on the release's first routed top, as in the
   compact derivative, and the layouts that passed before are unchanged.
#. The spare lattice of section 13.4 is laid over the smaller partition,
   and sizing stops where the spares would take 2.95% of the
   standard-cell area (section 13.6). The spares are topped up after
   sizing, because a cell that sizing resizes can move past the reach of
   its group.

The table below counts the partition's hold buffers by the pins that their
chains end on, through further hold buffers and up to three gates, with
their power at the virus where a power run exists. The count puts 22 more
of release 1.3's buffers behind the host inputs than section 13.8's. The
four-entry column is attempt 2's final partition and the others are the
release's. The stage after sizing adds no buffer, so the final counts are
those that sizing left.

==================== ============= ============= ============= ========== =============
Chains end on        1.3 (mW)      1.4 (mW)      Four entries  1.7 routed 1.7 final
                                                 (mW)                     (mW)
==================== ============= ============= ============= ========== =============
Memory inputs        837 (0.536)   411 (0.135)   795 (0.355)   1,033      504 (0.175)
Host input registers 592 (0.603)   577 (0.256)   582 (0.402)   372        364 (0.160)
Other registers      29 (0.003)    22 (0.000)    50 (0.008)    15         14 (0.000)
Scan inputs          158 (0.054)   158 (0.031)   195 (0.056)   119        119 (0.028)
All                  1,616 (1.197) 1,168 (0.423) 1,622 (0.820) 1,539      1,001 (0.363)
==================== ============= ============= ============= ========== =============

In the partition sizing resized 39 clock buffers and 2,342 other cells,
took 538 hold buffers and 18 timing buffers out, and by its own report
left +76.2 ps of setup at SS and +9.5 ps of hold at FF, from +241.9 and
+10.9 ps. The stage that mends the last violations found nothing under its
5 ps margin in either mode. The partition keeps 1,001 hold buffers,
against 1,352 in attempt 3, whose shift mode kept a minimum input delay of
0 on the host inputs and took 351 more.

At the top sizing resized 79 clock buffers and 8,335 other cells, took 948
hold buffers and 1,605 timing buffers out, and left +62.9 ps of setup at
SS and +6.8 ps of hold at FF, from +117.4 and +12.7 ps. The stage after
sizing found nothing to mend in either mode. The top's final layout holds
3,629 hold buffers and 5,272 timing buffers, against 4,577 and 6,877 as
routed, where attempt 3's top held 5,875 and 6,878.

The final reports of both levels (``make lp-layout``) read the worst
slacks below in ps in the functional mode. In the shift mode hold at FF
reads the same except +5.6 ps on the partition's ``clk_host``. The
partition's worst hold at FF lies at its ``rst_line_n`` input.

=============== ========== ========== ========== ==========
Level           Clock      Setup, SS  Hold, SS   Hold, FF
=============== ========== ========== ========== ==========
partition       clk_host   +76.2      +27.0      +9.6
partition       clk_line   +76.4      +18.6      +5.5
top             clk_host   +62.9      +32.0      +6.0
top             clk_line   +65.2      +38.7      +10.4
top             clk_axi    +227.5     +40.2      +9.6
=============== ========== ========== ========== ==========

The partition's timing views (``make lp-final LEVEL=hase_lane``) give the
clock insertion delays below, from the shortest to the longest clock tree
path at the smallest transition, in ps. The top's tree reaches each
partition's clock pins early by them (section 14).

=========== ================== ================== ================== ==================
Corner      clk_host, 1.4      clk_host, 1.7      clk_line, 1.4      clk_line, 1.7
=========== ================== ================== ================== ==================
SS          216.8 to 274.3     236.2 to 300.8     134.4 to 178.6     145.1 to 184.2
TT          154.8 to 196.9     167.4 to 211.2     96.9 to 127.2      105.3 to 136.7
FF          120.4 to 154.6     128.3 to 161.2     75.9 to 98.4       83.1 to 111.2
=========== ================== ================== ================== ==================

Flat timing of the top with its four partitions passes at SS and FF in
both modes on the release's final layouts (``make flat-timing``). The
table below gives the worst slack of each check in ps.

=============================== ========== ==========
Check                           func       shift
=============================== ========== ==========
Setup at SS                     +62.90     +183.70
Hold at SS                      +24.51     +24.51
Hold at FF                      +3.95      +3.95
Hold at FF, within partitions   +9.63      +9.63
Hold at FF, top to partitions   +34.07     +34.07
=============================== ========== ==========

The worst setup at SS lies within the top's own logic in the functional
mode and within the partitions in the shift mode. The worst hold at SS and
FF lies at the top's own inputs from the chip's ports. The paths from the
top into the partitions, the host inputs among them, keep at least
34.07 ps of hold at FF in both modes, the least into ``u_lane0``.

The spare check on the final layouts (``make lp-spare-check``) finds 15
groups in the partition, 435 cells and 47.90 um2, 2.44% of its 1,965.25 um2
of standard cells, with the farthest cell 23.30 um from a complete group.
The top has 59 groups, 1,652 cells and 161.72 um2, 2.90% of 5,583.35 um2,
with the farthest cell 24.84 um away. The top-up after sizing added one
group of 28 cells at the top. In attempt 3 the top-up ran before sizing,
and sizing gave a hold buffer of the line-port strip, 24.97 um from its
group, the delay cell ``HB1xp67``, which left it 25.00 um away and failed
the reach rule.

Scan chains
~~~~~~~~~~~

The staging's 774 registers leave the partition's ``clk_host`` chains,
which the scan stage of each level balances again. The table below gives
the chain lengths in flip-flops from the scan stages of the final layouts
(``make lp-final`` at both levels). The spare flip-flops are on no chain
(section 16).

=============== ========== =========== ============ ============
Level           Chain      Clock       Release 1.3  Release 1.7
=============== ========== =========== ============ ============
each partition  0          clk_host    1,724        1,341
each partition  1          clk_host    1,732        1,341
each partition  2          clk_line    296          293
each partition  3          clk_line    290          293
top             16         clk_host    3,607        3,607
top             17         clk_host    3,608        3,608
top             18         clk_line    828          828
top             19         clk_axi     204          204
=============== ========== =========== ============ ============

A partition's chains hold 3,268 flip-flops, its registers of the synthesis
table above. A pattern shifts through every chain of both levels on the
final netlists (``make scan-shift`` with the release's netlists and chain
lists).

Attempts
~~~~~~~~

The release was laid out four times, the last being its layout of record.
The table below gives each layout's standard-cell power at TT from the
project's power check on its final netlists (``make power-activity``),
with the payload named, release 1.4's or the release's own.

=========== ========================================================= ======= ======================== =========
Attempt     Layout                                                    Payload Virus (mW)               Idle (mW)
=========== ========================================================= ======= ======================== =========
1           four entries, partition 102.870 x 71.010 um at release    1.4     123.603 (top 53.691,     4.620
            1.4's pitch, the partition sized and the top not                  partition 17.47)
2           as 1, with the top sized too (3,500 buffers taken out)    1.4     121.884 (top 51.974,     4.228
                                                                              partition 17.47)
3           three entries, partition 102.276 x 69.660 um at its own   1.4     115.879 (top 50.679,     3.985
            pitch, hold margin 5 ps in the partition, both levels             partition 16.30)
            sized (2,269 buffers taken out at the top)
3           as above                                                  1.7     116.246 (top 50.570,     3.985
                                                                              partition 16.42)
release 1.7 as 3, with 10 ps on the host inputs in the shift mode     1.7     113.400 (top 48.791,     3.641
            too, hold margin 5 ps at the top, spares topped up after          partition 16.15)
            sizing, the stack level with the lanes' pins (2,553
            buffers taken out at the top)
=========== ========================================================= ======= ======================== =========

The top's sizing saved 1.72 mW in attempt 2, which still missed the target
by 3.1 mW, about one staging entry's power in the block. In both sized tops
the repairs after sizing put buffers back, and attempt 2's final top holds
1,073 more hold buffers and 1,236 fewer timing buffers than attempt 1's.
The third entry and the partition's hold margin together saved 6.0 mW
more. The release's payload raises the partitions' activity and adds
0.37 mW to the block.

On the same payload the layout of record draws 2.85 mW less than attempt
3. The top's hold and timing buffers draw 2.59 mW less, since the repairs
after sizing no longer undo its sizing, and its clock network and logic
0.81 mW more (538 clock cells in place of 442). Each partition draws
0.27 mW less, 0.24 mW of it in the hold buffers that the shift mode's
repairs no longer add.

Power budget
~~~~~~~~~~~~

The table below sets the release's standard-cell power at the virus beside
release 1.3's and 1.4's by kind of cell, in mW at TT, from the project's
power check on the final netlists of each (``make power-activity`` for the
release, ``make eco4-power`` for the others, set side by side by ``make
lp-power``). The kinds are those of section 13.6, and each partition
column is ``u_lane0``.

=============== ======== ======== ======== ========= ========= ========= ======== ======== ========
Cells           Top 1.3  Top 1.4  Top 1.7  Part. 1.3 Part. 1.4 Part. 1.7 All 1.3  All 1.4  All 1.7
=============== ======== ======== ======== ========= ========= ========= ======== ======== ========
Clock network   6.461    6.315    6.261    2.834     2.816     2.367     17.797   17.581   15.727
Registers       23.904   23.722   23.604   11.093    11.036    9.233     68.277   67.868   60.534
Hold buffers    5.493    2.887    1.841    1.197     0.423     0.363     10.279   4.578    3.292
Timing buffers  6.802    5.860    4.025    0.750     0.706     0.554     9.803    8.684    6.243
Port buffers    1.770    1.685    1.621    0.345     0.325     0.330     3.185    3.018    2.948
Logic           10.271   10.443   11.440   3.105     3.098     3.304     22.692   22.834   24.656
All             54.702   50.912   48.791   19.324    18.404    16.150    132.034  124.563  113.400
=============== ======== ======== ======== ========= ========= ========= ======== ======== ========

ECO 4 saved 7.47 mW, 3.79 mW at the top and 0.92 mW in each partition, of
which 0.77 mW were hold buffers. It sized few registers, so every unit's
registers draw within 2% of release 1.3's, the staging's 14.43 mW of
14.46 mW. Idle fell from 4.81 mW to 3.77 mW. The release saves 18.63 mW
against release 1.3 and 11.16 mW against release 1.4. The staging's
registers draw 7.50 mW in the block in place of 14.46 mW, and the top
5.91 mW less than release 1.3's.

The forecast below starts from release 1.3's cells and takes the levers in
order, each cell counted once. A register that the staging loses is not
sized, and a hold buffer that a constraint takes out is not counted again
by sizing. One staging entry draws 0.602 mW in its registers, 0.129 mW in
its share of the clock leaves that drive them and 0.057 mW in the cells
that carry its bits into the next entry, 0.788 mW in all by release 1.3's
cell power. A buffer left in front of a host input register draws 0.44 uW
once sized, as in release 1.4. The measured column splits the release's
change against release 1.3 by kind of cell and unit, and the hold buffers
by the ends of their chains, so the host inputs' row holds the sizing of
their remaining buffers too. Figures are in mW at TT for all levels.

=========================================== ============= =============
Lever                                       Forecast      Measured
=========================================== ============= =============
Release 1.3                                 132.03        132.03
Staging, 774 registers a partition          -7.23         -6.96
Their clock pins (1)                        -1.54         -1.87
Their cells into the next entry (2)         -0.69         -0.65
Hold buffers behind the host inputs         -1.71         -1.78
Other hold buffers, partition sizing        -1.15         -1.56
Other cells, partition sizing               -0.59         +0.09
Top sizing                                  -3.79         -5.91
Block total                                 115.34        113.40
=========================================== ============= =============

(1) measured on the partitions' whole clock networks. (2) measured on the
staging's logic.

The release draws 1.94 mW less than the forecast and meets the target with
5.40 mW to spare. The partitions' clock networks and hold buffers and the
top save more than forecast. The staging's registers and logic save
0.31 mW less than forecast. The partitions' other cells draw 0.68 mW more
than forecast, because the logic of the repacker and the elastic buffer
draws 0.89 and 0.66 mW more in the four partitions than release 1.3's, at
four entries as at three.

The further cuts below would add to the margin. The third staging entry,
the first of them when the budget was forecast, is now taken. Each of the
others is an RTL change that this release does not make. Each figure is a
forecast of its registers, their clock pins and the cells that only carry
their bits, at release 1.3's power. The encoder's output register is a
pipeline stage of the same kind as those above, since the encoder's last
parity bit could be taken in the last staging entry.

============================== ========== =========== =========== ======================================
Further cut, forecast          Registers  Partition   All levels  Effect
                                          (mW)        (mW)
============================== ========== =========== =========== ======================================
Encoder's output register      258        0.80        3.20        as one staging entry
Interleaver's output register  192        1.08        4.31        both modes a host cycle earlier,
                                                                  bypass mark 33 words
Deskew's ``bypass_q``          768        \-          2.95        a multiplexer on the deskew memories'
                                                                  read path, timed on their
                                                                  typical-only view
============================== ========== =========== =========== ======================================

Registers are a partition's, and the deskew's are the top's for all lanes.

Idle is 3.641 mW, 3.21% of the virus figure, against 4.81 mW in release
1.3 and 3.77 mW in release 1.4. The top draws 3.295 mW of it, since the
staging and the rest of each partition lie behind closed gates in idle.
Each partition draws 12.2% less than release 1.4's at the virus on a die
6.9% smaller, and the top 4.2% less on the same die. Sign-off of the
release reads 0.167% on VDD and 0.210% on VSS in the partition against its
0.4% share (release 1.4: 0.208% and 0.211%), 1.357% and 1.324% at the top
against 2.0% (1.163% and 1.548%), and 1.533% flat on VSS at ``u_lane1``
(``make flat-ir``), 1.917% at 1.25 times, against 2.4% and 3% (1.759% and
2.199%), with release 1.4's grid and bumps (hase_gbx signoff 22).

The release's sign-off configurations of both levels include the base
grade's locked limits, read the release's own sources and views, and hold
the top's ports, pins, pin order and outline and the partition's ports and
pin order against release 1.4's routed layouts. The power target is
checked by the project's power check on the release's final netlists
(``make power-activity`` and ``make power-target``). The forecasts of this
section split the cell power of ``make eco4-power`` by cell, the measured
figures split that of ``make power-activity`` by kind and unit (``make
lp-power``), and the counts of the layouts are those of ``make lp-final``
at both levels.

14 Timing budgets
=================

Setup is signed off at SS 0.63 V 100 C and hold at SS and FF, each with 5%
OCV on cells and nets, 10% on the memories, 25 ps setup uncertainty and 8 ps
hold uncertainty. The top's port budgets are below, counted from the mean
clock arrival at the registers. Minimum input and output delays are 0.

=============== ========= ============ =========== ==========
Ports           Clock     Direction    Delay (ps)  Mode
=============== ========= ============ =========== ==========
host_data_*     clk_host  input        360         func
line_data_*     clk_line  output       340         func
axi_*           clk_axi   both         930         func
scan_*          all       both         2,000       shift
=============== ========= ============ =========== ==========

A partition's registers see its own clock tree's insertion delay, about 150
to 200 ps at SS by estimate. The top's tree therefore reaches each
partition's clock pins early by that partition's own insertion delay at each
corner, so the partition's registers and the top's share one mean arrival,
and those pins are clocked apart for pin timing. Every boundary path is one
flip-flop to one flip-flop, so a partition port's budget is the top register's
clock-to-output delay plus the top's wire and buffers to the partition pin,
and the partition's SDC states it as a share of the period. Clock-domain
crossings are bounded by ``set_max_delay -ignore_clock_latency`` of at most
one line period (846.2 ps) with ``set_false_path -hold``. No false or
multicycle path lies inside one clock.

Section 13.7 gives the budgets and bounds of the speed grade, and section
13.9 the minimum input delay that the low-power release's partition takes
on its host inputs in both modes.

15 Power
========

Static IR drop is limited to 3% per rail at 1.25 times the power-virus power,
so 2.4% at the virus power that sign-off measures. The 2.4% is shared between
the levels, 2.0% for the top from the bumps to the partitions' M6 pins and
0.4% for a partition from its M6 pins to its cells. Flat drop is the sum. Each
memory counts with the power of section 11 (30 mW for the top's twelve, 19 mW
a partition, 106 mW in all), and every figure that rests on it is an
estimate. Release 1.4 gives the setup slack beyond 5% of the line period
to standard-cell power (section 13.6).

The power virus runs all four lanes in the inner-FEC mode. Host word n of
every lane is a fixed 192-bit pattern B for even n and its complement for odd
n, markers aside, so every bit of the realignment shifter changes in every
host cycle whatever the lane's offset. The interleaver's delays of 32 and 64
words are even, so the interleaved words alternate in the same way. B itself
is chosen for the parity trees, and is kept with the test vectors together
with the command that derives it.

The repacker cuts each group of five words into the pairs P1 to P4 (bits 0 to
239, 240 to 479, 480 to 719 and 720 to 959 of the group) and loads a zero
pair in the cycle of the group's first word. A group is five words long, so
the next group starts on a word of the other parity and carries the
complements of P1 to P4. A frame holds 68 groups, so the order carries on
across frames. The pair register, the staging entries and the encoder
therefore repeat every ten host cycles, as P1, P2, P3, P4, 0, ~P1, ~P2, ~P3,
~P4, 0, each entry a fixed number of cycles later.

Every cell in the fan-in of a staging entry or of the encoder takes its
inputs from the registers of one pipeline stage, and all of those hold zero
in the cycle of the zero pair. Each such net therefore returns to the same
value every five host cycles and can change an even number of times in
between, at most four. No cell of these units can switch more than 0.8
times a host cycle. Random data gives 0.5.

The parity outputs (bits 127:120 of each codeword) reach this bound. An
all-ones info block has the parity 8'hFF, so complementing a block
complements its parity. B is chosen so that, in both codewords, the parity
of P2 is the complement of that of P1, the parity of P3 the complement of
that of P2, and the parity of P4 the complement of that of P3. Every parity
output then changes in each of the three steps within a group and in exactly
one of the two steps next to the zero pair, four times in five host cycles.
These are 48 independent linear equations over GF(2) in the 192 bits of B,
so 144 bits are left free.

The XOR cells of the trees fall short of the bound. A two-input XOR changes
only when exactly one of its inputs changes. Let f(h) and g(h) be the most
cells of a tree of two-input XOR cells with 2^h inputs that can change in one
cycle, with and without a change at the root. Then f(h) = 1 + f(h-1) +
g(h-1) and g(h) = 2 max(f(h-1), g(h-1)), with f(0) = g(0) = 0. This gives
(2^(h+1) - 1)/3 of the 2^h - 1 cells for odd h and two thirds of them for
even h. Such a tree therefore averages at most about 2/3 of a toggle a host
cycle per cell, below the 0.8 of its output. A full adder's sum changes when
all three inputs change, so trees that synthesis builds from full adders are
not held to 2/3. In the encoder, where the check bits change in every step
within a group and the info parity does not, a sum of an odd number of check
bits changes 0.8 times a host cycle and one of an even number 0.4 times. Of
the final netlist's six encoder sums, four are of the first kind and two of
the second, so the encoder's XOR cells average exactly 2/3 once the parity
outputs are at the bound.

The free bits of B are set by a deterministic local search that evaluates the
partition netlist's staging and encoder cells over the ten-cycle period from
the kit's cell functions, and maximizes the mean switching of their XOR cells
(XOR and XNOR cells and full-adder sums). On the final netlist the staging
XOR cells then average 0.615 toggles a host cycle, against 0.500 with random
data.

The activity targets are checked on a gate-level run of the final netlists.
The output limits are the bounds within 0.02. The XOR targets stand 0.025
(about 4%) below the final netlist's figures, to cover the marker words and
the ends of the measurement window, which the ten-cycle period leaves out.
The targets are listed below in toggles per host cycle.

============================= =========== ======= ============= ======== ==============
Registers or cells            Count       Bound   Final netlist Random   Target
============================= =========== ======= ============= ======== ==============
Shifter outputs, each lane    192         1.0     1.0           0.5      0.98 to 1.02
Parity outputs, each lane     16          0.8     0.8           0.5      0.78 to 0.82
Staging XOR cells, each lane  300         0.8     0.615         0.500    at least 0.59
Encoder XOR cells, each lane  6           0.667   0.667         0.500    at least 0.64
============================= =========== ======= ============= ======== ==============

The partition grid has M1 and M2 rails with M5 and M6 straps, straps over
every memory to its M4 supply pins, and its supply pins are its M6 straps. The
top adds M7 straps over the whole die, 0.544 um wide (the kit's widest) every
5.4 um for each net, which join the partitions' M6 pins, and a full-die mesh
of wide M8 and M9 straps. Bumps are on a 50 um grid over the whole die with
the die's origin on the grid, and alternate VDD and VSS along both rows and
columns, VDD at the origin. Each bump's 16 um pad lands on every M9 strap of
its net that lies wholly under it (two or three for a bump inside the die),
and feeds them along the pad.

The first plan had whole columns of one net, VDD at x = 0 and 100 um and VSS
at 50 and 150 um. The top's own logic in the west column draws about twice a
partition's power a unit of area, and its ground current crossed up to 48 um
of the M8 mesh to the nearest VSS column, so the top's VSS drop reached 2.40%
against its 2.0% share, with the mesh already at the kit's widest straps.
With the nets alternating in both directions every column holds bumps of
both nets and each rail still has 14 bumps. The top's drop with the
partitions' power is then 1.57% on VDD and 1.82% on VSS, the worst at a
partition's supply pins.

The partition's power was first taken over the whole workload run, bring-up
included (30.4 mW). Over the virus window alone it is 39.1 mW, and with the
derived virus the top's VSS drop rose to 2.31% at ``u_lane1`` and the
partition's to 0.390%, with the flat sum at 2.70%. Three changes clear the
hot spots. Every worst point of the partition sat on a clock cell, a memory
clock buffer abutting its leaf in the short rows between interleaver
memories or leaf buffers bunched with input and hold buffers, so every cell
that drives a clock net keeps 13 free sites on each side, which also keeps
a BUFx12f out of the rows between memories. Each bump's pad lands on all of
its net's M9 straps under it, in place of the nearest one. The top's M7
straps stand every 5.4 um for each net in place of 10.8 um, which doubles
the via arrays into the partitions' M6 pins and the vertical conduction
under the M8 mesh. The figures after the changes are those of the whole
sign-off runs in the README.

16 Test
=======

Scan is full, with muxed scan flip-flops and the clock gates' test enables
driven by ``scan_en``. Chains never mix clocks and never end on a
synchronizer's first stage. The 20 chains are listed below.

=============== =========== ====================== ==========================
Level           Clock       Chains                 Ports
=============== =========== ====================== ==========================
each partition  clk_host    2                      scan_in[1:0], scan_out[1:0]
each partition  clk_line    2                      scan_in[3:2], scan_out[3:2]
top             clk_host    2                      scan_in[17:16]
top             clk_line    1                      scan_in[18]
top             clk_axi     1                      scan_in[19]
=============== =========== ====================== ==========================

Partition i's chains use top ports scan_in[4i+3:4i] and scan_out[4i+3:4i].
Since release 1.2 the spare flip-flops of section 13.4 (38 in each
partition, 63 at the top) are on no chain, and the chain lengths are those
of release 1.1. Section 13.9 gives the chain lengths of the low-power
release.
Memory BIST covers all 40 memories, is started and read through the
registers, and runs in the simulation of the final netlists.
