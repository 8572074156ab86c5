=========================
Hase-GBX design review
=========================

1 Method
========

Before design work started, the architecture plan was read against the
customer's requirements alone, for faults in normal operation, at limits, on
errors and mode changes, and against its own budgets. A fault was kept only
where a concrete case, worked step by step through the plan, showed it to
fail. Each fault was fixed in the plan, whose result is the Hase-GBX
specification, and was given the testbench run or layout run that must show it
gone. A second reading of the changed plan added R12 to R14. R15 is the
failing case that ECO 1 answers, found on the final netlists of release 1.0.
The ECO plan was then read in the same way against the requirements and the
specification alone, in two passes, which added R16 to R23. The plan of
ECO 2, the spare cells of release 1.2, was read before any layout by a reader
who had no part in it, with only the requirements, the specification and the
plan, working cases through it: pitch against the free sites near the
encoders and the lane clock roots, tie-cell fanout and antenna, four-state
power-on with unclocked spare flip-flops, scan and the shift mode,
equivalence with the RTL, and constants in timing. That added R24 to R34.
The plan of ECO 3, the AXI handshake of release 1.3, was read before any
layout in the same way, with only the requirements, the specification and
the plan's RTL and constraint patches, working through transfers in flight
at the assertion, requests just after the pin's and the synchronizer's
release, scan shift and capture, the four-state power-on, each reset alone
and the hand-off read-back. That added R35 to R47. R48 was found by the
testbench written for ECO 3. The plan of ECO 4, the power recovery of
release 1.4, was read by a reader who had no part in it, with only the
requirements and the specification with the plan, working through hold at
FF after a clock buffer or a leaf load changes, the kept margin on each clock
and in shift, the partition's new views against the top's boundary paths and
flat timing, spares under buffer and resize commands, the keep-outs beside
clock drivers, the virus window and activity, and the idle ratio. That added
R49 to R57. R58 to R61 were found by the trial runs of the ECO 4 stage and by
sign-off on them, and R62 by the hand-off of release 1.4. The plan of the
speed grade was read before its layouts of record by a reader who had no
part in it, with only the requirements and the specification with the
plan, working through hold at FF with faster cells and new trees, the port
budgets and crossings at the new periods, the elastic buffer's latency,
the pad sequencer, scan shift, the IR shares and idle ratio with more
power, the SLVT count and the spares' reach. That added R63 to R86. The
flow's first runs of the grade, which brought up its footprint and spare
stages, ran while the plan was read. The plan of the compact derivative
was read in the same way by a reader who had no part in it, working
through placement density and congestion, the pin channels, hold at FF,
the port budgets, the partition boundary with the partition's new
insertion delay, the bump map and IR, the spares' reach, scan and the
idle ratio. That added R87 to R101, while the derivative's first layouts
ran. The plan of the low-power release was read before the work began by one
reviewer against its budgets and at mode changes, which gave L1 to L4, and
the plan was changed for each. A second reader, who had no part in it, then
worked the requirements, the plan and the specification's section on the
release (section 13.9) through the staging at three entries, the latency in
both modes, the buffer's fill against its marks, the power budget by level,
the outline in release 1.4's footprint, the host inputs' minimum delay, the
memories' hold, the sizing floor, the spares and IR. That added L5 to L12,
while the release's first layouts ran. R102 to R107 are faults found at the
top's ports of releases 1.4 to 1.7 by resets of any width and phase and by
CONTROL written at the fastest rate that AXI4-Lite allows, which ECO 5
repairs. Its first version, the RTL and constraint patches, was read by a
reader who had no part in it, working through reset pulses on every pin at
every phase, overlapping resets, power-on, scan, the AXI channel and the
documented behaviours, which added R108 to R111. R112 and R113 were found
by measuring the second version for the documents, and a second reading
of the third version, in the same way, added R114 to R116.

2 Findings
==========

The findings are listed below. Sections named in the table are those of the
Hase-GBX specification. A name in code type is a run of the top-level
testbench, where ``bist`` stands for its five runs with one stuck memory bit:
bit 40 of all 40 memories at once, a deskew memory (lane 2, slot 1), elastic
bank 3 of lane 0, elastic bank 0 of lane 3 and interleaver branch 1 of
lane 2. Each of them also resets the line domain during a test. The
four-state reset simulation is ``make four-state``. Layout results are those
of the final layouts in hase_gbx signoff 15, the ``make signoff`` run from a
clean checkout, in which the whole sign-off runs of both levels give SIGNOFF
PASS and every check of the project passes. Figures before the drop fixes
are those of hase_gbx signoff 14, the derived virus on the earlier layouts of
record. The status column gives what has been run and its result. Every run
of the testbench passes at both levels of the sign-off command, on the RTL
and on the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At power-on every lane is disabled, so the lane clock gates close after
       the first edge, and ``lane_align``, ``deskew`` and the whole partition
       see at most one edge of reset. They stay unknown in a four-state
       simulation, and nothing resets them when the lane is enabled later. A
       host reset alone in mid-traffic meets the same race.
     - high
     - Every clock gate is open while its domain is in reset. Each partition
       takes its two synchronized resets as ports, and enabling a lane holds
       it in reset for four cycles after its gates open (sections 3.2 and
       8.1).
     - ``resets``: power-on with the lanes disabled, then enabled, leaves no
       unknown and locks within two marker periods, and a host reset alone is
       moved across one cycle. The four-state reset simulation.
     - Passed. ``resets`` moves a host reset across 0.15, 0.50 and 0.85 of a
       cycle, each followed by a new start, and asserts it at each of 16
       phases of the status handshake, 0 to 15 host cycles after a snapshot.
       A status register that keeps its snapshot through the reset fails
       the sweep at phases 10 and 12, and a START at the third ``clk_axi``
       edge after the release must receive SLVERR. The four-state simulation
       leaves no unknown on a control output after power-on and none on the
       line ports once lanes 0 and 1 run, 4,288 host cycles after the
       enable. It fails as it must with one reset removed.
   * - R2
     - A 64-row 1R1W memory cannot return a row at the edge that rewrites it.
       The delay line then gave delays of 1 to 63 words and removed 62 words
       of skew, where 64 are required.
     - high
     - Delays run from 0 to 64. Delay 0 bypasses the memory, 1 to 63 come
       from it and 64 adds one register after it. A skew of 65 words or more
       sets the skew error (section 4.4).
     - ``skew``: skews of 0, 63 and 64 words, with each lane in turn earliest
       and latest, give aligned frames at the line pins, and 65 sets the
       error. The memory model returns unknown data when one row is read and
       written at one edge.
     - Passed. Four skew cases of 0 to 64 words with each lane earliest and
       latest, and 64 words between two lanes after an enable change.
       65 words set SKEW_ERROR with no release.
   * - R3
     - A virus payload alternating all-zero and all-one words keeps every
       64-bit slot uniform through the interleaver, and the repacker moves
       fields by 48 bits. An XOR whose two inputs flip together holds its
       output, so only about 7% of the parity-tree XOR nodes switched in a
       bit-level model. IR drop and the encoder hot spot would have been
       understated about sevenfold.
     - high
     - The virus payload is derived (Hase-GBX specification, section 15).
       Host word n of every lane is a fixed pattern B for even n and its
       complement for odd n. B makes every parity output change four times
       in five host cycles and is searched for the most switching of the
       staging and encoder XOR cells.
     - ``workload`` carries that payload. On the final netlists
       (``make power-activity``) the shifter outputs must toggle 0.98 to 1.02
       times a host cycle, the parity outputs 0.78 to 0.82, the staging XOR
       cells at least 0.59 and the encoder XOR cells at least 0.64 (section
       15).
     - Passed in hase_gbx signoff 15. The shifter outputs toggle 0.9987 to
       1.0002 times a host cycle and the parity outputs 0.7988 to 0.8002.
       The staging XOR cells average 0.6160 in every lane and the encoder
       XOR cells 0.6665 to 0.6668, against 0.4993 to 0.5005 and 0.4953 to
       0.5047 with random data. The previous payload, a random pattern
       inverted every word, fails the same check in 11 of its lines on the
       earlier final netlists, and ``make power-activity-bad`` rejects a
       constant payload.
   * - R4
     - The top draws about 166 mW (106 mW of memories at the stated figures
       and about 60 mW of cells, an estimate) on 0.055 mm2, with 14 bumps per
       rail and the columns of one rail 100 um apart. Scaling the kit's
       measured case gave 1.9% to 3.9% of static drop for the top, against a
       share of 1.8%.
     - high
     - The drop is shared as 2.0% for the top and 0.4% for a partition. The
       top has a full-die mesh of wide M8 and M9 straps, each bump's pad lands
       on every M9 strap of its net under it, and the die origin lies on the
       bump grid so that each rail has at least two bump columns.
     - Layout: an IR run on the first top floorplan with estimated virus
       power, then the final virus run at each level and flat.
     - Passed. With the derived virus and the partition's power over the
       virus window the top read 1.592% on VDD and 2.312% on VSS at
       ``u_lane1``, the partition 0.250% and 0.390%, and the flat sum 2.703%
       (hase_gbx signoff 14). Three changes cleared the hot spots: 13 free
       sites beside every clock cell, each bump's pad on every M9 strap of
       its net under it, and the top's M7 straps every 5.4 um for each net
       in place of 10.8 um (section 15). In hase_gbx signoff 15 the top reads
       1.259% on VDD and 1.585% on VSS, the partition 0.208% and 0.243%, and
       the flat sum (``make flat-ir``) at most 1.828% (VSS at ``u_lane1``),
       2.285% at 1.25 times the power.
   * - R5
     - The memory Liberty already carries 1.345 pJ per clock edge on both
       clocks, about 6 mW per macro at speed, and sign-off adds the configured
       memory power to it. Memory power would have counted about 347 mW in
       place of 106 mW.
     - high
     - Sign-off reads a run-time copy of each memory view with its internal
       power removed, and takes the specification's 2.5 mW and 3.0 mW per
       macro (section 11).
     - Layout: the sign-off power report shows 106 mW of macro power in the
       flat total, 30 mW at the top level and 19 mW per partition.
     - Passed. With the run-time views the partition's sign-off power in
       hase_gbx signoff 15 holds 20.15 mW of register files in its 39.29 mW
       (the stated figures and their leakage), and the block reads 243.0 mW
       in all, estimates.
   * - R6
     - A partition's registers sit 150 to 200 ps (SS, estimate) behind its
       clock pin. Clocked at the top's mean, its line outputs lose that much
       and about 800 inputs from the top need added hold delay at FF. Clocked
       early without saying so, the line ports start from a clock 150 ps off
       the mean, where 30 ps are allowed.
     - high
     - The top clocks each partition's pins early by that partition's own
       insertion delay at each corner and lists them as clocked apart for pin
       timing. The partition budgets are derived with that latency, and the
       partition's timing views are written one corner per session, without
       driving cells.
     - Layout: the flat-timing script at SS and FF on every partition port,
       and the top's clock and port checks.
     - Passed. In hase_gbx signoff 15 flat timing of the routed top with the
       four partition netlists and their parasitics (``make flat-timing``)
       meets setup by 109.3 ps at SS and hold by 12.35 ps at FF in ``func``,
       and by 320.3 ps and 12.35 ps in ``shift``. Every partition port path
       passes, and so do the top's clock and port checks.
   * - R7
     - The AXI ready registers were reset synchronously. With ``rst_axi_n``
       falling 0.2 ns before an edge and every valid of the master high, a
       write address and its data are taken at that edge, and no response
       ever follows.
     - medium
     - The ready and valid outputs are low from the assertion of
       ``rst_axi_n`` (section 3.2).
     - ``resets``: a reset asserted just before an edge with every valid high
       completes no transfer, and an access in the first cycle after the
       release completes.
     - Passed. The reset falls 50 ps before an edge with every valid high,
       no ready is seen at that edge, and a read right after the release
       completes.
   * - R8
     - At a host bit error ratio of 2.4e-4, an exact 64-bit compare misses
       1.5% of markers. Three misses in a row then restart the port several
       times a second, and one miss during deskew reads as a skew of 1,360
       words.
     - medium
     - A marker matches within a Hamming distance of 3. Deskew uses each
       lane's expected marker position and tries again at the next marker
       after a failed window (sections 4.1, 4.3 and 4.4).
     - ``lock``: three errors in every marker during deskew and traffic keep
       the port up, and markers with four or more errors three times in a row
       drop lock, after which the port relocks.
     - Passed. Three errors in every marker keep the port up. Each lane in
       turn drops lock after markers with 4, 17 and 64 errors and the port
       relocks. A false marker delays lock by one marker period.
   * - R9
     - The elastic buffer is read on ``clk_line``, so its BIST check runs
       there, while the partition's BIST ports are on ``clk_host`` and the
       partition had no synchronizer for the result.
     - medium
     - ``lane_bist`` has its own request and acknowledge synchronizers
       (section 8.3).
     - ``bist`` with a stuck bit in each elastic-buffer bank in turn, through
       AXI on the final netlist. The crossing check of ``hase_lane``.
     - Passed, with the expected bits in BIST_FAIL_LANE for elastic banks 3
       of lane 0 and 0 of lane 3 and for every bank at once. The crossing
       checks of both levels pass in hase_gbx signoff 15. On its final
       netlists BIST reads STATUS 32'h200 and both fail registers zero in
       three runs over all 40 memories, and a stuck bit in a 64x64 and in a
       128x64 memory is caught (hase_gbx checks 13).
   * - R10
     - ``clk_axi`` enters on its own port from the chip's divider. Timing it
       as synchronous to ``clk_line`` with 8 ps of hold uncertainty assumes
       that both edges reach the ports together, which the chip cannot hold
       across corners.
     - medium
     - The block relies on the frequency of ``clk_axi`` only, and every path
       between the register block and the lanes passes a synchronizer
       (section 3.1).
     - Layout: the crossing check of the top lists every such path under a
       scheme.
     - Passed. The crossing check of the top's whole sign-off run lists
       every such path under a scheme.
   * - R11
     - Placement adds hold buffers at the memory inputs (50 ps of hold at
       about 550 inputs per partition and 936 in the top), the clock tree and
       scan hold buffers, about 20% over the synthesized count. The staging
       depth moves a partition by only about 250 cells an entry. The size was
       planned on synthesized cells, while the requirement counts placed
       cells.
     - medium
     - Cells are counted at the first synthesis and at the first placement
       with scan, and the staging depth is set on the placed count. Memories
       are clocked from the register tree with their input registers at the
       pin channels. The planned size is corrected if the depth cannot reach
       it.
     - Trial synthesis and placement for the cell counts. Layout: the placed
       cell count of each level in the run table against 20,000 and 16,000.
     - Counts made, and the planned size corrected (section 13.3). In the
       final layouts of hase_gbx signoff 15 the counts check
       (``make counts``) finds 15,003 cells in the partition, 42,751 in the
       top's own logic and 102,763 in all, against a corrected plan of
       13,300, 35,000 and 88,000. SLVT cells are 0.02%, 1.33% and 0.56% of
       them, and the channels are 8.166 um wide.
   * - R12
     - Recovery of one failed lane was not defined and clashed with the common
       deskew and start. A lane that drops lock and restarts alone would need
       a negative delay against the running lanes, and a second common start
       would restart those lanes in mid-frame.
     - high
     - Loss of lock, a buffer error or a change of the lane enables takes
       every enabled lane down. The lanes deskew again, flush their buffers
       and take one new common start (section 8.2).
     - ``lock``: a lane drops lock, and every lane restarts and comes back
       aligned. ``skew``: the lane enables are toggled.
     - Passed. ``lock`` restarts all four lanes after each lane's loss of
       lock, two buffer errors and four word slips, and RESTART_COUNT follows.
       ``skew`` changes the enables while the port runs.
   * - R13
     - The line code was left open, with no parity matrix, bit and slot
       order, interleaver spacing D or pad contents. The RTL and the model
       could agree with each other while a far-end decoder fails.
     - high
     - Sections 5.2, 5.4 and 5.6 define a cyclic Hamming code with
       g(x) = x^7 + x^3 + 1 extended by an overall parity bit, D = 32, the
       pad slot value and the slot order, with known answers. No known-answer
       codeword from the line standard itself could be obtained, so the match
       with the line standard remains open.
     - ``workload`` and ``bypass`` compare every line word with the model,
       which follows sections 5.2 to 5.6.
     - Passed for the model. Every line word matches it in ``workload`` and
       ``bypass``, and the known answers match. The match with the line
       standard stays open.
   * - R14
     - Memory BIST and lane traffic share the memories and the clock gates
       with no rule between them. A test started with lanes running would
       corrupt their traffic and could send test patterns out of the line
       ports.
     - medium
     - BIST is accepted only with every lane down, and lane enables are
       refused while it runs. BIST opens the gates itself and holds the data
       path in flush (section 8.3).
     - ``axi``: START is refused with lanes enabled, and CONTROL is refused
       during BIST. ``bist``.
     - Passed. START is refused with lanes enabled and CONTROL during the
       test, and no line word leaves during any test.

   * - R15
     - The memory BIST of release 1.0 writes 5555... to even rows and
       AAAA... to odd rows, then the inverse. Two rows whose addresses
       differ only above bit 0 are always written alike, so a decoder fault
       that joins them passes every run, and so does a write of a low row
       that also reaches a higher one. Each cell makes one transition a run,
       so the first test after power-on misses a cell that cannot rise where
       row and bit sum to an even number, and one that cannot fall where
       they sum odd.
     - high
     - ECO 1 (section 8.3). The deskew memories run a march of three
       elements over one background word. The partition's memories run 14
       passes that invert each row address bit in turn, true and inverted,
       written in both directions. Every cell is read after a rise and after
       a fall in every run, and any two rows differ in some pass.
     - ``make mbist-final-classes`` on the final netlists: stuck bits,
       joined rows of equal parity, aliased rows, a cell that cannot rise
       and one that cannot fall, each in a deskew and an interleaver memory,
       judged in each of the three BIST runs (hase_gbx checks 16).
     - Passed on ECO 1. On release 1.0 the joined and aliased rows escape
       all three runs and the blocked rise the first (hase_gbx checks 16).
       On the final netlists of ECO 1 every class is caught in every run.
   * - R16
     - A host reset stops the partition's host engine while its line
       checker reads, and the line gate then closes. At the next START the
       line checker finishes that read and answers, and with a line clock
       below half the host clock that answer could be taken for the first
       pass, whose elastic-buffer check would then be lost. A line reset in
       mid-test clears the line checker's answer in the same way.
     - medium
     - A partition's test starts only once the line checker's acknowledge
       matches the host's request, and a line reset during a test abandons
       it, with every partition that had not finished reporting all seven
       memories failed (section 8.3). The engine returns to its first pass
       whenever ``bist_start`` is low.
     - ``resets`` (host resets after an abandoned test, then START) and the
       five ``bist`` runs (a line reset abandons one test, which is then
       started again).
     - Passed at the nominal clocks. A line clock below half the host clock
       is not simulated.
   * - R17
     - A march over 5555... in even rows and AAAA... in odd rows misses a
       write of row 0 that also reaches row 1, because every such write
       carries the word that row 1 is next read as.
     - high
     - The deskew march keeps one background word in every row (section
       8.3.2).
     - The aliased-row class of ``make mbist-final-classes`` (row 0 into
       row 1 of a deskew memory, row 3 into row 100 of an interleaver
       memory).
     - Passed on the final netlists of ECO 1, caught in every run. The
       first layout of the ECO, built with the row-dependent word, missed
       it in the deskew memory.
   * - R18
     - ``inverse_q`` and ``line_inverse_q`` widen from one bit to buses. A
       constraint or crossing entry that named the one-bit register would
       leave the new bits without a bound.
     - medium
     - The released constraints name the registers with a wildcard, which
       takes every bit, and the sign-off settings list the pair as a
       qualified crossing gated by the request synchronizer. The bits are
       held for 128 host cycles before they are taken.
     - The ECO sign-off's crossings, constrained and exceptions checks.
     - Passed in the partition's ECO sign-off (hase_gbx signoff 16).
   * - R19
     - A descending pass writes row 0 last, and the read phase reads row 0
       first, one host cycle later for an interleaver memory and two line
       cycles after the request for an elastic-buffer bank. Release 1.0
       left at least 63 cycles there.
     - low
     - None. The kit's register file takes a read in the cycle after a
       write of the same row, as its model and section 11 state. The
       elastic buffer's read follows the request synchronizer.
     - The ``bist`` runs on RTL and final netlists.
     - Passed in simulation without delays. The memories' own write to read
       timing is not modelled, since their view is typical only.
   * - R20
     - The test now lasts about 3,650 host cycles from START to BIST_DONE
       in place of about 555, and an abandon by a line reset reads like a
       real failure of all seven memories of a partition.
     - medium
     - The Hase-GBX interface description gives the new duration, a
       time-out for software and the rule that 7'h7F after a line reset
       calls for a new test.
     - The ``bist`` runs, which hold BIST_DONE to the duration that section
       8.3.1 derives.
     - Passed.
   * - R21
     - The ECO keeps every next-state cone that random simulation finds
       equal to the released one. A cone that differs only under a rare
       condition (the last of 14 passes, say) could be kept by mistake, and
       the ECO's netlist would then differ from the patched RTL.
     - medium
     - Added registers keep the names of the new synthesis, and the ECO's
       final netlist is proved against the patched RTL's synthesis and
       against the patched RTL by the sign-off's equivalence checks.
     - The ECO sign-off's ``equiv`` and ``rtl`` checks at both levels.
     - Passed.
   * - R22
     - The bound on the line clock for the partition's test length was
       given as 0.57 times the host clock without the line checker's cycle
       count, and the count gives 0.58.
     - low
     - Section 8.3.1 counts 72 line cycles and three host cycles within the
       128 read cycles of a pass, which gives 0.58.
     - Arithmetic, and the BIST duration of the ``bist`` runs at the
       nominal clocks.
     - Done.
   * - R23
     - The scan chains invert at every flop, so a chain that grows by an
       odd number of flops inverts its output, and the new registers sit on
       one clock leaf of a sibling register.
     - low
     - The chain listing of the ECO gives the new lengths, from which the
       shift test and the integration notes take the inversion. The clock
       check of the sign-off judges the leaf's slew and skew.
     - The scan shift of every chain on the ECO's final netlists, and the
       ECO sign-off's clocks check.
     - Passed.
   * - R24
     - With one group on each spot of a 20 um lattice, every group's cells
       spread over free sites wherever the rows have room, so a group can
       end up split across several um, and the count and the share were
       first estimated from the die area rather than from where the cells
       are. A cell near a memory, an edge or a crowded encoder could then
       lie more than 25 um from a complete group, and the share could
       leave the 1% to 3% band.
     - high
     - Section 13.4: spots are taken from the core's corner and kept only
       where standard cells are; each group is placed compactly in a box
       with 1.5 times its area free, tall boxes in strips; a cell still
       beyond 25 um gets a further group at the free sites nearest it; the
       stage fails above 3%.
     - The spare check's reach and share items at both levels, and its bad
       layout with a group removed, which must fail reach.
     - Passed in hase_gbx signoff 17: 19 and 63 groups, farthest cell
       24.35 and 24.62 um, 2.52% and 2.79%. The bad layout fails with 799
       cells beyond reach.
   * - R25
     - Free sites next to clock drivers are what a later fix of the clock
       tree needs to resize or add a buffer, and the pad scheduler's region
       at the top is kept for its own cells. Spares placed there would take
       that room.
     - high
     - The site query keeps 13 sites on each side of every clock driver and
       the floorplan's regions out of the free sites (section 13.4).
     - The spare check's places item, which fails a spare inside a
       partition, a region or a clock driver's keep-out.
     - Passed in hase_gbx signoff 17 (156 and 535 clock drivers).
   * - R26
     - The first delay estimate took one driver and one spare. A path's
       real driver can be weaker (a flip-flop's output or a full adder),
       the spare can be of a slower flavour than the gate it replaces, and
       the routed wire detours, so the plan could claim a fix meets setup
       where it does not.
     - high
     - The plan's figures time every driver type of the layouts against
       every spare, with the step between RVT and SLVT and a 1.5 times
       detour, and the drivers of each level's worst path (section 13.4).
     - ``make spare-plan`` on ECO 1's layouts.
     - Done, with a weakness: a swap at the farthest group meets setup on
       both worst paths with Manhattan wires, but not in the partition with
       a 1.5 times detour (25.1 ps short), and an added gate at 25 um does
       not on either level (31.6 and 7.2 ps short). A fix on such a path
       must take a nearer group and be timed before tape-out.
   * - R27
     - Unclocked spare flip-flops hold an unknown state for ever in a
       four-state power-on, and could be reported as unconstrained
       registers and fail the sign-off's constraint checks.
     - medium
     - Their outputs are open, so the unknown reaches no port or released
       register; their clock is tied low, so they are constant and not
       timed (section 13.4).
     - The four-state power-on on ECO 2's final netlists, with a bad netlist
       in which a spare flip-flop drives a partition input and which must
       fail; the ``constrained`` and ``clocks`` checks of both ECO 2
       sign-off runs; the project's flat timing.
     - Passed in hase_gbx signoff 17: no unknown at any checked port after
       reset, the bad netlist fails on that input, and no unclocked
       register is reported. Until then the four-state run covered the RTL
       alone, which has no spares.
   * - R28
     - A spare flip-flop that a fix uses needs a clock leaf and may need a
       reset, and it can lie far from the nearest clock driver.
     - medium
     - The fix wires its clock to the nearest leaf of its domain and times
       that leaf again, and takes a reset through a spare AND2 on D
       (section 13.4). The spare check reports each flip-flop's distance
       to the nearest clock driver.
     - The spare check's flip-flop note.
     - Reported: median 5.0 and 3.4 um, farthest 29.5 um in the partition
       and 43.8 um at the top. A fix that uses the farthest one adds a long
       clock wire, which this plan does not time.
   * - R29
     - Spare flip-flops in no chain fail a check of full scan, and in a
       chain they change the released chain lengths.
     - medium
     - Spare flip-flops join no chain; a fix that uses one stitches it into
       its domain's chain or leaves it out of scan, and says which (sections
       13.4 and 16). The scan checks take the spares by their name prefix.
     - The scan shift of every chain and the floorplan check's scan items
       on ECO 2's layouts, each of which also fails when told that chained
       flip-flops are spares.
     - Passed in hase_gbx signoff 17, chain lengths those of release 1.1.
       The first clean run failed both scan checks on the 38 and 63 spare
       flip-flops, before the checks knew them.
   * - R30
     - The sign-off goals could miss cells or nets that the ECO adds beside
       the spares: fill put back, and released nets that the router relays
       beside the new tie nets.
     - medium
     - Goals come from the site query's cell and net counts; fill is not a
       cell of the netlist; nets_rerouted allows the tie nets and the
       released nets that the router relaid in the development run.
     - The ECO 2 sign-off runs' goals.
     - Passed in hase_gbx signoff 17 (551 and 1,764 cells added, none
       removed or moved). The first partition run failed its goal, 132
       nets against 95 tie nets, and the goal was set from the router's
       count.
   * - R31
     - Names were not fixed, so a later change and the sign-off settings
       could not find the spares by one pattern at both levels.
     - low
     - ``spare_g<n>_<type>_<k>``, tie cells ``spare_g<n>_tie<k>`` and nets
       ``spare_g<n>_tie<k>_net`` (section 13.4).
     - The spare check, which finds every group by that pattern, and the
       sign-off settings' ``except`` patterns.
     - Passed.
   * - R32
     - The layers a metal-only change may use were not given, nor that a
       fix inside the partition changes all four copies.
     - low
     - V1 and M2 to M6 in the partition, V1 and M2 to M7 at the top with
       only M7 over a partition, never M1 shapes, V0 or below, the M7 straps
       or M8 and M9 (section 13.4 and the integration notes).
     - Reading.
     - Done.
   * - R33
     - A tie cell with many long branches could break an antenna rule, and
       a tie net's routed topology is not checked.
     - low
     - Each tie cell feeds at most 16 inputs of its own group, the nearest
       first, so its nets stay a few um long.
     - The spare check's ties item. The kit has no antenna rules, so the
       sign-off's antenna check is not applicable.
     - Passed for the fanout and the group; no check of the tie nets'
       routed topology (a weakness).
   * - R34
     - Every input is tied low, so a fix that needs a constant 1 has no tie
       high cell to use.
     - low
     - A spare inverter with its input left tied low gives a 1, or the fix
       repeats an input that it already has (section 13.4).
     - Reading.
     - Done.

   * - R35
     - Since the outputs now fall after the synchronizer, a ``clk_axi`` edge
       can come after the registers take the reset but before the master
       sees the outputs fall, so the master can see a handshake that the
       block drops.
     - medium
     - The window belongs to any reset asserted asynchronously to the
       clock, and release 1.2 had it too, up to about 220 ps shorter at SS.
       The specification now says that an AXI reset resets both ends, that
       the master takes ``rst_axi_n`` as AXI4-Lite requires, and that a
       transfer in flight at the assertion is lost at both ends (section
       9.1; interface, section 5.4; integration notes, section 10).
     - Reading. No bench run has delays, so the window itself is not
       simulated (a weakness).
     - Done in the documents.
   * - R36
     - The plan let requests be held while ``rst_axi_n`` is low, which AXI
       forbids a master in reset, and did not say that the master must be
       reset with the block.
     - low
     - As R35. The bench still presents a request while the pin is low, to
       show that the block takes nothing before E3.
     - ``+test=resets``: a write and a read presented in reset are taken at
       E3.
     - Passed on the RTL and the final netlists (``make
       eco3-bench-final``, hase_gbx signoff 18).
   * - R37
     - The delay from the assertion to the outputs' fall was given as one
       clear-to-output delay and one inverter, which leaves out the input
       buffers, the scan OR and the gates after ``port_live``.
     - low
     - The specification gives the timer's figures with clear arcs on, at
       most 394 ps at SS and 186 ps at FF on the layout, against 168 to
       368 ps and 79 to 174 ps in release 1.2 (section 13.5).
     - ``make eco3-final``: the handshake paths of both layouts in both
       modes, with the assertion delays.
     - Done.
   * - R38
     - The nearest net of the synchronized reset (``net2730``, after two
       buffers) was chosen by distance alone, though ``_09841_``, 0.49 um
       farther, is two buffers nearer the synchronizer.
     - low
     - The stage takes the net fewest cells after the synchronizer within
       5 um of the pin, ``_09841_``, which makes the outputs fall about
       110 ps sooner at SS and gives the readies 90 ps more setup slack than
       the nearest net would (section 13.5).
     - ``make eco3-plan`` and the stage's report of the chosen net.
     - Done.
   * - R39
     - The readies' loss of setup slack did not match its explanation, and
       the hold column of the plan gave only the paths from the
       synchronizer.
     - low
     - The specification gives, for each output, the plan's estimate and
       the layout's figure of the worst path from the synchronizer beside
       the released worst slack, and explains the readies' loss by the
       ``port_live`` path, two gates longer than their own reset term
       (section 13.5).
     - The ECO 3 sign-off run's slack check, which times every path at SS
       and FF in both modes.
     - Passed (hase_gbx signoff 18).
   * - R40
     - The nets that gain or lose a pin (``_09841_``, ``net8554``) and their
       other loads were not timed again in the plan.
     - low
     - The stage extracts the layout and reports the worst setup and hold
       of the whole top before and after, and sign-off times every path.
     - The stage's report and the ECO 3 sign-off run.
     - Passed: the top's worst slack is unchanged at the stage.
   * - R41
     - With preset and clear arcs on, a timer sees paths from ``rst_axi_n``
       through the synchronizer's clear to the five ports, unconstrained,
       and a chip that gives ``rst_axi_n`` an input delay would time them
       against the port budget.
     - medium
     - The constraints' comment, the specification (section 13.5) and the
       integration notes (section 10) state the usual timer setting and the
       false path through the clear pins that such a chip must add.
     - ``make handoff``: the top's constraints read back at SS, TT and FF.
     - Passed without a warning; with clear arcs on the paths are reported
       by ``make eco3-final`` and are unconstrained.
   * - R42
     - The claim that the port stays in reset for two cycles is wrong after
       a pulse shorter than one cycle, and no minimum pulse was given.
     - low
     - The synchronized reset stays low until E2 after the release, so the
       registers see it at two edges at least, after any pulse that meets
       the synchronizer's minimum clear width (section 9.1 and the
       constraints' comment).
     - Reading. No bench run applies a pulse shorter than one cycle (a
       weakness).
     - Done in the documents.
   * - R43
     - "Nothing changes at release" was not exact: with ``clk_axi`` stopped
       in reset, release 1.2 drove the valids from unreset registers from
       the release to E1, and release 1.3 keeps them low until E2.
     - low
     - The specification states the difference (section 9.1).
     - The four-state power-on on the RTL and the final netlists.
     - Passed (``make four-state``, ``make four-state-final``).
   * - R44
     - In a four-state run with the clock stopped in reset, ``axi_irq``,
       ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` are unknown until the
       first edge. The change does not cause it.
     - low
     - None needed: the specification gives those outputs from the first
       edge of ``clk_axi`` (interface, section 2.2).
     - The four-state power-on, which runs with the clocks on.
     - Passed; the clock-stopped case is not simulated (a weakness).
   * - R45
     - ``scan_mode`` masks the moved input of ``port_live``, so scan cannot
       test it, and the synchronizer's flip-flops are on no chain.
     - low
     - As it was for the pin's input in release 1.2. Stated in section 9.1.
       No ATPG is run on the block (a weakness listed since release 1.0).
     - The scan shift through every chain, with the chain lengths of
       release 1.2.
     - Passed for the shift; the input itself is untestable by scan.
   * - R46
     - The plan named the layers of the new wires but not that the old
       wire's removal leaves the M1 mask and the cells alone.
     - low
     - The stage locks every cell and routes on M2 to M7; the sign-off
       keeps ``base_layers`` and holds V0 and V7 to M9; the project's layer
       comparison of the two GDS files allows only V1 and M2 to M7 to differ
       (section 13.5).
     - The ECO 3 sign-off run's frozen check, and ``make eco3-layers`` with
       its bad GDS (an M1 box added).
     - Passed in hase_gbx signoff 18: only V1 and M2 to M4 differ, the M1
       mask is unchanged.
   * - R47
     - Sections 3.2 and 9.1 disagreed on the first access: E3 against E3 or
       E4.
     - low
     - Section 3.2 gives E4 too, for a release within the synchronizer's
       setup and hold window.
     - Reading.
     - Done.
   * - R48
     - The released bench asserts ``rst_axi_n`` at the falling edge of
       ``clk_axi``, where its monitors sample, so with the outputs now
       falling a few events after the pin its own check fails on the
       ECO 3 RTL and netlist.
     - low
     - The ECO 3 bench patch asserts the AXI resets a third of a period
       after the rising edge, away from every sampling point.
     - ``+test=resets`` and the ``bist`` runs on the RTL, and ``make
       eco3-bench-final`` on the final netlists.
     - Passed.
   * - R49
     - The stage judges its changes in the functional mode alone, so a
       change on a scan link (a clock buffer stepped down under a chain's
       capture register, a hold buffer on a Q to SI link made smaller or
       taken out) could break shift hold at FF unseen.
     - high
     - The functional mode keeps every register's scan-input hold check,
       so the stage judges the links too, and its reports in both modes
       give the same worst hold. Hold buffers only take slower cells, and a
       buffer that leads to a scan input or a port is never taken out
       (section 13.6).
     - Sign-off hold in the shift mode at FF for both ECO 4
       configurations; ``make eco4-modes``; the scan shift through every
       chain on the final netlists.
     - Passed in hase_gbx signoff 19: shift hold at FF +8.5 ps in the partition and +8.2 ps at the top, and every chain shifts whole.
   * - R50
     - The partition and the top could each spend the slack of a boundary
       path, the partition against its own budget and the top against
       release 1.3's views, leaving the flat path short.
     - high
     - The partition is recovered first and its views are written again,
       one corner a session, before the top's stage reads them and judges
       its boundary paths against them. Clock gates are never resized.
     - Flat timing at SS and FF in both modes on the final layouts; the
       top's sign-off with the partition's ECO 4 views.
     - Passed in hase_gbx signoff 19: flat setup +58.5 ps and hold +5.3 ps at FF in both modes.
   * - R51
     - Nothing judged the level again after changes were taken back for
       slew, and taking a buffer out loads its driver's other branches.
     - medium
     - The check after a buffer is taken out covers every pin on the
       driver's merged net. After the changes taken back the whole level
       is judged again before routing, and the stage fails below 50 ps of
       setup or 5 ps of hold.
     - The stage's own check; ``make eco4-modes`` after routing; sign-off.
     - Passed: one path of the top was mended before routing, and the levels keep +61.8 and +50.5 ps on the stage's own extraction.
   * - R52
     - The port budgets count from the mean clock arrival, which the
       resized clock buffers move, so the interface moves with it.
     - medium
     - The budgets stay the specification's shares from the mean arrival
       (section 14), as the constraints define them. The stage reads them
       again after each batch of clock steps, and the reports give the mean
       arrival of every clock before and after, which the hand-off views
       carry and the integration notes state.
     - ``make eco4-modes``; the port budgets and port skew in sign-off;
       ``make handoff``.
     - Passed: the mean arrival moved by at most 1.7 ps; the port budgets and port skew pass in hase_gbx signoff 19.
   * - R53
     - The spare reach of section 13.4 rested on release 1.3's slack, and
       a swap at the farthest group costs more than the slack that ECO 4
       leaves.
     - medium
     - The reach is computed again at ECO 4's worst slack for every spare
       and driver type (section 13.6).
     - ``make eco4-spare-plan``.
     - Done; the figures are in section 13.6.
   * - R54
     - The forecast misses the target, and the one change that reaches it,
       ``STAGE_DEPTH`` 4, is an RTL change. The depth of 6 was chosen in
       section 13.3 to bring the partition near its planned size.
     - medium
     - None in ECO 4, whose RTL stays that of release 1.3. The target stays
       open with its best figure and this cause, and the depth is left to a
       later release that changes the RTL.
     - ``signoff/pending``.
     - Open.
   * - R55
     - The delay cell ``HB1xp67`` comes from a family that the project
       bars, so neither its legality in place nor the reason for the bar
       was answered.
     - low
     - The bar keeps weak drivers off real loads. As a hold buffer the
       cell drives one pin and its slew is checked. It is narrower than the
       buffers it replaces, and the placer checks every resized cell in
       place with all others locked.
     - The stage's legality check; sign-off placement, routing and DRC.
     - Passed in hase_gbx signoff 19: no router marker, DRC and LVS clean at both levels.
   * - R56
     - The goals leave out the idle run, while the hold buffers behind the
       host inputs, 35% of idle power, change.
     - low
     - The power check judges idle against 15% of the virus, and the run
       record compares it with release 1.3's 4.81 mW.
     - ``make power-activity`` on the ECO 4 layouts.
     - Passed: 3.766 mW idle, 3.02% of the virus, against 4.807 mW before.
   * - R57
     - The power table's all-level port buffers (3.185 mW) are not the top
       plus four times the partition column (3.150 mW).
     - low
     - The partition column is ``u_lane0``; the all-levels column sums the
       four partitions, which differ by a few hundredths of a mW with their
       places at the top. Stated under the table.
     - Reading.
     - Done.
   * - R58
     - In a trial run the stage made cells of the scan enable tree smaller,
       whose nets either mode holds constant, so their slew was not timed
       in the stage but sign-off found 1,027 scan enable pins over 320 ps.
     - high
     - Cells whose outputs have no timed slew keep their size.
     - Sign-off's slew check in both modes.
     - Passed in hase_gbx signoff 19: no pin over its slew limit in either mode.
   * - R59
     - The constraints take the port budgets from the mean clock arrival
       when they are read, so after the clock steps the stage judged with
       stale budgets, and a trial top ended at -1.4 ps of hold on the host
       inputs.
     - high
     - The stage reads the constraints again after extraction and after
       each batch of clock steps, and steps of a batch that leaves less
       than the kept slack go back.
     - ``make eco4-modes``; sign-off.
     - Passed in hase_gbx signoff 19: hold +8.2 ps at the top.
   * - R60
     - Stepping down every leaf of the partition together moved its scan
       input's hold view, and the top's paths into ``u_lane3/scan_in``
       missed hold by 5.8 ps.
     - high
     - Buffers above a port register, scan inputs included through their
       hold buffers, keep their size.
     - The top's stage and sign-off with the partition's ECO 4 views;
       flat timing.
     - Passed in hase_gbx signoff 19 and in flat timing.
   * - R61
     - Downsizing and taking buffers out shrank the top's standard-cell
       area so far that its spares took 3.09% of it, over the 3% of
       section 13.4.
     - medium
     - The stage keeps the standard-cell area above the spares' area over
       2.95%, hold buffers first since they give the most power for their
       area.
     - The spare check on the final layouts.
     - Passed: the top's spares take 2.95% and the partition's 2.61%.
   * - R62
     - The hand-off constraints of a mode were written with SS, TT and FF
       loaded, so one reference register served all three corners and the
       reference results mixed the corners' clock latency. On release 1.4
       the partition's ``func`` file read back at FF 0.03 ps off that
       reference, and sign-off, one corner a session, picks another
       register at each corner.
     - low
     - The hand-off writes one file a mode and corner, each in a session of
       that corner alone, and reads each back at its own corner.
     - ``make handoff``, and ``make handoff-bad`` with the SS file read at
       FF as a bad case.
     - Passed in hase_gbx checks 20: all twelve view lines on release 1.4
       and 1.3, and the bad case rejected.
   * - R63
     - Release 1.3's hold at FF does not carry over to the grade, because its
       trees are built again and its repairs may take LVT and SLVT
       cells, which shorten the fast paths. The plan forecast neither
       the hold buffers that this adds nor their power.
     - medium
     - Hold at FF is judged at each level, in both modes and flat, on the
       grade's own layouts, and the hold buffers' power comes from the
       power check of those layouts.
     - Sign-off hold of both speed-grade configurations; ``make flat-timing``
       on the grade; ``make power-activity`` on the grade.
     - Passed in hase_gbx signoff 20: hold at FF +13.4 ps in the partition,
       +14.6 ps at the top and +13.5 ps flat.
   * - R64
     - The only failing paths of release 1.3 at the grade end on register-file
       pins that need 50 ps of hold, and a third of their delay is hold
       buffers, so they sit between setup at SS and hold at FF, and
       faster cells make the hold side worse.
     - high
     - The grade's repairs place the hold buffers again at the grade's period
       and keep the 50 ps of hold at FF; the same endpoints are listed
       at both corners on the grade's layouts.
     - ``make speed-paths``: the baseline's sessions on the grade's final
       layouts, setup at SS and hold at FF.
     - Passed: no endpoint of either level below +50 ps of setup or +10 ps of
       hold on the grade's layouts (``make speed-paths``, hase_gbx speed
       01).
   * - R65
     - Flat timing reads hold inside a partition a few ps lower than the
       partition alone, and the plan named no flat hold check of the
       grade, where both trees are new.
     - medium
     - The grade's flat timing runs at SS and FF in both modes in ``make
       signoff``.
     - ``make flat-timing`` on the grade's layouts.
     - Passed in hase_gbx signoff 20: flat hold at FF +13.5 ps in both modes.
   * - R66
     - At the grade the partition's 25% input share leaves the top 31.4 ps over
       its 165 ps estimate, and the 20% output share 55.2 ps over 92 ps,
       and the plan did not say whether the estimate includes the top's
       skew and OCV.
     - medium
     - The shares stay as in section 14; the top's boundary paths are timed
       against the partition's views at SS and FF by sign-off and flat.
     - Sign-off of the top with the grade's partition views; flat timing, paths
       by where they start and end.
     - Passed: flat setup from the top into the partitions +175.0 ps at worst,
       and from the partitions to the top +154.1 ps, at SS (hase_gbx
       signoff 20).
   * - R67
     - The plan checked host inputs and line outputs only. The partition's
       ``clk_line`` inputs (``sched_start``, ``sched_pad``, the line
       reset), whose pulses run about 125 um from the pad scheduler, and
       the ``clk_host`` outputs were not named.
     - medium
     - Every partition port is timed by the top's sign-off on its views and by
       flat timing.
     - Flat timing, paths into and out of each partition, at SS and FF.
     - Passed, as R66.
   * - R68
     - The top's two ``clk_line`` boundary paths at +36.4 ps on release 1.3 at
       the grade take about 674 ps, which a register-to-register
       boundary path does not explain, and the plan did not name them.
     - medium
     - They are the top's scan outputs from ``u_lane1`` and ``u_lane2`` timed
       in the functional mode, whose delay lies inside the partition's
       view (the run record of the baseline).
     - Path reports of the baseline; ``make speed-paths`` on the grade.
     - Explained in hase_gbx speed 00; no such path below +50 ps on the grade.
   * - R69
     - One line period on each Gray pointer bit bounds the skew between bits
       only to 735.8 ps, which with 20 ps of tree skew at each end
       leaves 9.8 ps within the 785.6 ps between pointer changes (17.3
       ps at the base grade), and nothing reports the skew between the
       bits.
     - medium
     - The plan states the margin. The bound is kept at one line period, as for
       the base grade.
     - Sign-off's crossing check and the max-delay slack of the pointer paths;
       since release 1.6 ``make gray-skew`` on each build's routed
       partition at SS and FF against one ``clk_host`` period less the
       33 ps capture window (section 5.5), with a late and a missing bit
       as bad case.
     - Closed in release 1.6 (hase_gbx signoff 21): spread at SS and FF
       23.8 and 10.7 ps in release 1.4, 19.1 and 8.0 ps in the speed
       grade, 28.2 and 12.1 ps in the compact derivative, against 870.5,
       752.6 and 870.5 ps. The spread is taken between the bits' late
       arrivals; a late arrival against another bit's early one is not
       computed.
   * - R70
     - The synchronizers' MTBF falls at the grade, because each stage has 110
       to 118 ps less time to resolve and the rates rise, and the kit
       gives no metastability data.
     - low
     - The plan says that MTBF is not checked at either grade.
     - None.
     - Not checked (listed in the integration notes' known limitations).
   * - R71
     - The plan said that the read side stays six line cycles, where section
       5.6 gives three line cycles from the read address to the line
       port and five from ``sched_start`` to word 0.
     - medium
     - The plan gives the cycles of section 5.6 and says that they hold while
       no RTL patch adds a stage. The grade has no RTL patch.
     - The testbench's runs on the grade's final netlists, which check the
       latency and the lanes' equality at sign-off.
     - Passed: sign-off's gate-level runs of the bench at both levels of the
       grade.
   * - R72
     - A new synthesis at the grade trades spare time for area, so release
       1.3's +165.2 ps on ``clk_line`` in the partition is not inherited
       by the pad sequencer.
     - low
     - The pad sequencer's loop is timed on the grade's own layout.
     - ``make speed-paths``; sign-off setup at SS.
     - Passed: no endpoint below +50 ps; the partition's worst setup at SS is
       +165.1 ps (hase_gbx signoff 20).
   * - R73
     - Hold in shift does not depend on the period and worsens with faster
       cells and new trees, and the chain lengths of the scan hookup no
       longer describe the grade.
     - medium
     - Shift hold at FF is judged at each level and flat, and the scan shift
       runs through every chain of the grade's netlists.
     - Sign-off hold in ``shift``; flat timing; ``make scan-shift`` on the
       grade.
     - Passed in hase_gbx signoff 20: shift hold at FF +13.4 ps in the
       partition, +14.6 ps at the top and +13.5 ps flat; every chain
       shifts.
   * - R74
     - Scaling IR by each level's total power with the memories fixed
       understates the drop at the worst points, which carry mostly
       standard-cell current that scales by 1.15. Scaled so, the top's
       VSS margin is 0.18%, not 0.28%.
     - medium
     - The plan gives both scalings, the standard-cell one as the bound.
     - Sign-off IR of both levels and ``make flat-ir`` on the grade.
     - Passed in hase_gbx signoff 20: partition VSS 0.259%, top VSS 1.712%,
       flat 1.972% (2.465% at 1.25 times), within both forecasts.
   * - R75
     - The plan's fallback of M7 straps over the encoders and the lane clock
       roots cites room that section 15 does not reserve, and the top's
       M7 straps are already the kit's widest.
     - medium
     - The plan names the M8 and M9 mesh for the top and more M5 straps in a
       partition, neither in the forecast.
     - The IR maps of the grade.
     - Not needed: every rail is within its share with the base grade's grid
       (R74).
   * - R76
     - The plan did not say that the testbench's workload and idle runs, which
       give the power check its activity, run at the grade's clocks. At
       the base periods the power would read 13% low.
     - high
     - The grade's design descriptions carry the periods of the clocks file,
       and the power check and sign-off take the bench's period from
       them.
     - ``make power-activity`` on the grade, whose runs carry
       ``+period_ns=0.7856``; sign-off power.
     - Passed in hase_gbx signoff 20: virus 152.990 mW, idle 5.951 mW (3.89%),
       the runs at ``+period_ns=0.7856``, against 124.563 and 3.766 mW
       in the base grade.
   * - R77
     - Release 1.3's idle is 3.64% of the virus, not 3%.
     - low
     - The plan gives 3.6%.
     - ``make power-activity`` on the grade.
     - Passed: 3.89%.
   * - R78
     - The plan's forecast of the SLVT share had no stated basis, and no
       setting caps the flavour.
     - medium
     - The plan says that the count check judges the share on the final
       layouts.
     - ``make counts`` on the grade.
     - Passed in hase_gbx signoff 20: 1.45% in all, 3.44% at the top, where
       most are the port buffers that placement puts in.
   * - R79
     - At the grade's slack the spares' reach for a fix on a worst path falls,
       and the plan did not compute it again.
     - high
     - The plan states that a fix near a path's limit takes the nearest group,
       as at the base grade.
     - The spare plan at the grade's slack.
     - Done (``make speed-spare-plan``, hase_gbx speed 01): at the grade's
       worst slack a swap fits with groups up to 17 um away in the
       partition and 7 um at the top, an added gate up to 11 and 1 um; a
       fix near a path's limit takes the nearest group.
   * - R80
     - Spares placed at detailed placement cannot keep the 13 free sites beside
       every clock driver, because the tree is not yet built, and the
       top's spares need at least 5,756 um2 of standard cells to stay
       within 3%.
     - medium
     - The spare check judges the keep-outs and the share on the final layouts.
     - ``make speed-spare-check`` at both levels.
     - Passed in hase_gbx signoff 20: no spare in the keep-out of the 175 and
       640 clock drivers; shares 2.38% and 2.76%. A top-up after routing
       added one group at the top for two buffers that the repairs put
       in a channel.
   * - R81
     - The plan listed a top realignment path at +14.2 ps and then said that
       the realignment shifter keeps more than +50 ps.
     - high
     - The plan names the realignment in ``u_lane_align`` at +14.2 ps as the
       known risk below +50 ps.
     - ``make speed-paths`` on the grade.
     - Passed: no top endpoint below +50 ps on the grade.
   * - R82
     - The plan's count of 14 failing and near paths did not match its list of
       22.
     - low
     - Corrected to four failing endpoints and 18 more below +50 ps.
     - The baseline's tables.
     - Done.
   * - R83
     - The plan's base partition count of 11,747 differs from section 13.3's
       11,663.
     - low
     - The plan says that 11,747 is release 1.3's, from ECO 1's synthesis.
     - The grade's synthesis report.
     - Done: 11,763 cells at the grade.
   * - R84
     - The frequencies of the grade's table come from the rounded periods.
     - low
     - The plan says so.
     - None.
     - Done.
   * - R85
     - Interface figures that depend on the period are not restated for the
       grade: the AXI reset's fall delay plus the 930 ps budget must
       stay under 1,471.6 ps, and BIST finishes sooner.
     - medium
     - The AXI reset bench and memory BIST run on the grade's final netlists.
     - ``make eco3-bench-final`` and ``make mbist-final`` on the grade.
     - Passed on the grade's layouts; the fall delay is not timed with clear
       arcs.
   * - R86
     - The closure of the memory write paths rests on typical-only views with a
       10% derate, so it is an estimate.
     - medium
     - Every figure through a memory is marked as an estimate.
     - None beyond the derate.
     - Listed as a weakness.

   * - R87
     - The compact derivative's top VSS forecast of 1.82 to 1.85% scaled
       release 1.3 and left out the bump row lost over the north of
       ``u_lane0`` (86.8 um from a VSS bump, against 65.3 um) and the
       east column's pads, which land on fewer M9 straps.
     - high
     - IR is run on the first routed layout of both levels, before closure,
       and the grid is changed only where the maps show a need.
     - Sign-off's IR check at both levels and ``make flat-ir`` at the virus
       and at 1.25 times, with the maps of section 13.8.
     - Passed: the first layout gave 1.876% on VDD at the north of
       ``u_lane0`` and 1.808% on VSS at the top, within the 2.0% share, so
       no strap or via was changed. The top's VDD margin of 0.12% is the
       derivative's smallest (hase_gbx compact 01).
   * - R88
     - The plan's outline (aspect 1.58, 101.7 x 65.9 um) has a core too
       narrow for the elastic-buffer row, 6,702 um2 of die, and stale
       figures (1,460 hold buffers, a 48.5 um row, 61%).
     - medium
     - The specification's section 13.8 gives the outlines of the floorplan
       stage (aspect 1.62, 102.870 x 65.070 um and 152.928 x 289.170 um),
       the 47.24 um row and the hold-buffer counts.
     - The floorplan check and sign-off's die-area goal.
     - Passed: 6,693.8 and 44,222.2 um2.
   * - R89
     - The elastic-buffer row would leave 3.45 um a channel if each of the
       four banks had its own channel.
     - medium
     - Each bank faces west: the first onto the open core, the other three
       onto the 4.6 um channels between the banks, as section 13.8 now
       states.
     - The floorplan check's pin-channel figures.
     - Passed: 10.54 um and three 4.6 um channels.
   * - R90
     - The partition's host inputs keep a minimum input delay of 0, so 544
       hold buffers (about 0.4 mW a partition) stand in front of the host
       input registers.
     - medium
     - Not taken: the port budgets are release 1.4's, which the derivative
       keeps unchanged.
     - Flat timing at FF and the partition's hold at SS and FF.
     - Listed as a lever for a later release.
   * - R91
     - The early memory clock tap was rejected on a setup cost that does not
       hold (+121 ps would keep about +101 ps), and the delay cell
       ``HB1xp67`` stays barred from hold repair.
     - medium
     - Not taken in the derivative: the tree and the cell bar stay those of
       release 1.3, and the power bar is met without them.
     - Flat timing and the hold-buffer table.
     - Listed as a lever for a later release.
   * - R92
     - The placed-density bars are core averages: the partition's logic rows
       reach about 83% and the top's west column about 80%.
     - medium
     - The bars stay core averages; routing without markers and timing at
       sign-off judge the crowded rows.
     - The floorplan check, global routing and sign-off's routing and DRC
       checks.
     - Passed: no router marker at either level. No regional bar exists,
       which is listed as a weakness.
   * - R93
     - The top's channels could be 8.19 um in the same die, where all of the
       top's global-route overflow lies (51 tracks at the mouth between
       ``u_lane0`` and ``u_lane1``).
     - medium
     - The channels stay at 8.082 um, from the 8.0 um setting on the
       partition grid; the mouths route without markers.
     - Global routing and the top's DRC.
     - Passed: no router marker.
   * - R94
     - The linear pin map can put M4 pins in front of a memory row on both
       partition edges.
     - medium
     - The memories keep their insets from the core edges (5.0 um for the
       interleaver row, 1.5 um for the elastic-buffer row), so every pin
       has a path round the row; the router judges it.
     - The partition's routing and DRC checks and the hand-off's
       comparison of pin order.
     - Passed: no router marker, pin order equal to release 1.4's on every
       edge.
   * - R95
     - The partition's insertion delay was still an estimate, and sizing a
       partition after the top's tree is built would cost boundary hold.
     - medium
     - The order is fixed by make: the partition is routed, sized, mended
       and its views written at each corner, and only then is the top
       built, whose tree reaches the partition's pins early by those
       views. Sizing keeps each clock's mean arrival within 2 ps of the
       derivative's own.
     - Flat timing at SS and FF, and sign-off's port-skew check.
     - Passed (hase_gbx signoff 21).
   * - R96
     - The 0.09 mW overshoot of the first layout was met with ECO 4's full
       sizing (about 7 mW), which brings paths toward 55 ps, where a
       spare's reach for a timing fix shrinks.
     - medium
     - Only the partition is sized; the top is left as routed.
     - The power target and the spare check on the final layouts.
     - Passed (hase_gbx signoff 21).
   * - R97
     - The first partition layout kept +269.2 ps of setup against release
       1.3's +121.3 ps, without an explanation.
     - medium
     - Release 1.3's worst partition path is ECO 1's BIST path
       (``u_lane_bist.row_q`` to ``pattern_q``), which the ECO added to a
       routed layout. The derivative synthesizes ECO 1's logic with the
       rest, and its worst path is another (``host_bypass_q`` to
       ``u_eb_write.unit_count_q``).
     - Sign-off's timing on the first layout.
     - Agreed: sign-off gave +273.4 ps on the first layout.
   * - R98
     - The virus pattern and its activity targets were derived on release
       1.3's netlist and may not hold on a new synthesis.
     - medium
     - The activity check runs on the derivative's final netlists with the
       same targets.
     - ``make power-activity`` on the derivative.
     - Passed: the encoders' XOR cells toggle 0.667 a host cycle on average
       against 0.64.
   * - R99
     - Sizing and a top-up can take the top's spares over 3%, and
       lattice spots of the partition fall in pin channels and the neck.
     - medium
     - The top is not sized, and the groups are fixed from detailed
       placement on, so that the top-up has little to add.
     - The spare check on the final layouts of both levels.
     - Passed (hase_gbx signoff 21).
   * - R100
     - A new synthesis changes the scan chain lengths, and more hold
       buffers end on scan inputs.
     - low
     - The derivative's own chain lengths come from its scan stage.
     - ``make scan-shift`` through every chain of both levels.
     - Passed (hase_gbx signoff 21).
   * - R101
     - The BIST fail path from ``u_lane0`` kept only +15.3 ps on an earlier
       layout of the top.
     - low
     - None beyond timing: the layout of record keeps its margin.
     - Flat timing at SS.
     - Passed: the top's worst setup at SS is +114.3 ps on the first
       layout.
   * - L1
     - A fill mark moved for both modes puts bypass outside the locked
       latency window (61.5 to 63.5 host cycles against 60.0 to 63.0),
       because bypass writes the buffer from the interleaver and skips the
       staging.
     - high
     - The inner-FEC mode alone reports filled later (26 pairs at three
       entries), and bypass keeps 32 words.
     - The locked testbench's start checks in both modes on the release's
       RTL and final netlists, and the release's bench checks of the fill
       mark and start count.
     - Passed: word 0 leaves 66.22 to 67.07 host cycles after the marker in
       the inner-FEC mode and 61.37 in bypass, as in release 1.3 before the
       first restart; ``make lp-bench-bad`` rejects a mark of 24 pairs and
       a bypass mark of 33 words.
   * - L2
     - The forecast counted the partitions' hold buffers twice and leaned on
       sizing the top.
     - high
     - The forecast counts each cell once, by level; the top's sizing is
       tried on the first routed top, and further register cuts are named.
     - The power breakdown by kind and unit on the first routed layout and
       on the final netlists (``make power-activity``, ``make lp-power``).
     - Passed: four entries drew 121.884 mW with both levels sized, so the
       release takes three; the final netlists draw 113.400 mW at the virus
       against 118.8 mW.
   * - L3
     - A 35 ps minimum input delay on the partition's host inputs would
       spend the top's skew margin at FF.
     - medium
     - 10 ps, derived as the top's clock-to-output and wire less its launch
       skew and early derate, as a change of the partition's own budget.
     - Flat hold at FF and the partition's hold at SS and FF.
     - Passed: flat timing clean in both modes at SS and FF; the top's
       paths into the partitions keep at least 34 ps of hold at FF.
   * - L4
     - At three entries the spares' share stops the partition's sizing.
     - low
     - The spare lattice is laid on the new outline before sizing counts on
       the cells' area.
     - The spare check's share and reach on the release's layouts.
     - Passed: the partition's groups take 2.44% of its standard-cell area,
       the farthest cell 23.30 um from a group.
   * - L5
     - The spares were topped up before sizing, and sizing moved a cell's
       centre from 24.97 to 25.00 um from its group (``hold17671`` at the
       top), over the reach rule.
     - medium
     - The release tops the spares up after sizing.
     - ``make lp-spare-check`` at both levels.
     - Passed on the layouts of record; it failed on the first layouts.
   * - L6
     - The plan's sums do not add up (115.9 mW, not 115.4 mW) and four
       entries leave 0.3 mW by the specification's own levers.
     - medium
     - Three entries, with a fill mark of 26 pairs.
     - ``make power-target`` and ``make lp-power`` on the final netlists.
     - Passed (113.400 mW).
   * - L7
     - The host inputs kept a minimum delay of 0 in the shift mode, and the
       repair after sizing put 129 hold buffers a partition back behind
       them.
     - low
     - The shift mode takes the same 10 ps, since the same top registers
       launch those inputs.
     - The partition's hold at FF in both modes, its hold-buffer count,
       flat timing.
     - Passed: the partition's stage after sizing has nothing to mend in
       either mode, and its hold buffers fell from 1,352 to 1,001.
   * - L8
     - At the top, the repair after sizing kept 10 ps of hold and put 1,590
       hold buffers back.
     - low
     - The top's repairs after routing keep 5 ps, as the partition's do.
     - Buffer counts of ``make lp-final``, flat hold at FF, power.
     - Passed: the top keeps 3,629 hold buffers in place of 5,875, and flat
       hold at FF stays positive.
   * - L9
     - The fill table took the line side's view at a fixed lag of 12 slots,
       where section 5.5 allows up to 16.
     - low
     - The lag and the fill's gain are given as ranges.
     - The bench's buffer-error checks in both modes.
     - Agreed: section 13.9 gives the bounds; the margins measured by the
       bench are at least 103 slots.
   * - L10
     - The fill-mark formula keeps the latency at depths 3, 4 and 6 only; at
       5 the inner-FEC start moves a host cycle later, to within 0.03
       cycles of the window's end.
     - low
     - The formula's range is stated; the release is built at 3.
     - The bench's start and staging checks, with a bad copy at four
       entries.
     - Agreed: ``make lp-bench-bad`` rejects four entries with 25 pairs.
   * - L11
     - Sign-off of the top and flat IR were not shown.
     - medium
     - Both levels signed off and flat IR run on the final layouts.
     - ``make signoff`` from a clean checkout.
     - Passed (hase_gbx signoff 22).
   * - L12
     - No document gave the release's scan chain lengths.
     - low
     - Section 13.9 gives them from the release's scan stage.
     - ``make scan-shift`` through every chain of both levels.
     - Passed.
   * - R102
     - Releases 1.4 to 1.7: with lanes 0 to 3 in RUN, ``rst_axi_n`` held
       for 300 ``clk_axi`` cycles leaves the lanes carrying frames until its
       release at about one assertion phase in three. The register half of
       the control exchange resets its request to 0 and stops, so where the
       request was already 0 the host keeps its copy of CONTROL.
     - high
     - Both halves of the control and status exchanges restart together
       from either reset, and the host's copy of CONTROL clears in the AXI
       reset (section 3.2).
     - ``resets`` (an AXI reset held at eight phases); the shipped top must
       fail it (``make eco5-bench-bad``).
     - Passed.
   * - R103
     - Releases 1.4 to 1.7: a host reset of 0.3 to 2.5 ``clk_host`` cycles
       leaves transitions of the status and control handshakes in the
       register block's flip-flops, which are on the AXI reset. The host then
       reloads the snapshot and clears its events before they are taken, so
       a later loss of lock restarts the port without LOCK_LOST, and it can
       take a lane mask while it changes.
     - high
     - As R102, with each half's reset caught in its own domain and
       retimed there, and the host half released after the register half.
     - ``resets`` (host reset pulses of 0.3 to 2.5 cycles followed by a
       loss of lock and a buffer error); the shipped top must fail it.
     - Passed.
   * - R104
     - Releases 1.4 to 1.7: the same short host reset holds the host-reset
       level for two ``clk_host`` cycles, about one ``clk_axi`` period in
       bypass, so the register block can miss it: the fields need not read
       zero and START need not be refused.
     - medium
     - The register block catches the ``rst_host_n`` pin in a synchronizer
       of its own and retimes it (section 3.2, interface section 6.1).
     - ``resets``, the host reset pulses with STATUS read and START
       written in the reset.
     - Passed.
   * - R105
     - Releases 1.4 to 1.7: a line reset of 0.1 to 1.8 ``clk_line`` cycles
       lets one or two old words out after two zero words, because the line
       port registers leave reset two edges before the partition's line side
       has been reset.
     - high
     - The line port registers stay clear while their partition's line
       reset is asserted (section 3.2).
     - ``resets`` (line reset pulses of 0.1 to 1.8 cycles); the shipped top
       must fail it.
     - Passed.
   * - R106
     - Releases 1.4 to 1.7: CONTROL written to zero and back to 32'h0000_000F
       three ``clk_axi`` cycles apart, the fastest that AXI4-Lite allows,
       can fall between two samples of the control exchange, and the lanes
       never go down.
     - high
     - Each CONTROL value is sent once, and a write to CONTROL waits while
       the last value is on its way (section 8.2, interface section 5.1).
     - ``axi`` (the two writes three cycles apart at eight phases, and four
       and seven apart); the shipped top must fail it.
     - Passed.
   * - R107
     - Releases 1.4 to 1.7: no constraint or check holds the fall of the
       five AXI handshake outputs within 394 ps of ``rst_axi_n`` at SS.
       Timed with clear arcs on, release 1.4's top takes 500.0 ps and the
       low-power release's 520.7 ps, since sizing for power left the
       synchronized reset net, which reaches every register of the domain,
       slow at the output gates. The speed grade takes 242.0 ps and the
       compact derivative 319.0 ps.
     - medium
     - The outputs fall with a synchronizer of their own, whose only loads
       are their gates and the readies, and an own check bounds the fall on
       every top (section 9.1).
     - ``make axi-reset-bound`` on each top of ECO 5, and its bad cases.
     - Passed.
   * - R108
     - First version of ECO 5: the exchange resets and the host reset seen
       by the register block were asserted off a ``clk_axi`` edge and fed
       logic that is not reset, so a CONTROL write held at that moment could
       vanish, answer twice or leave CONTROL half written, and one read of
       STATUS could mix old bits with zeros.
     - high
     - Each is caught by a reset synchronizer and retimed by two stages in
       its own domain, so it changes only after an edge there.
     - Reasoning, with a bench of the register block and lane control that
       moves the assertion across a ``clk_axi`` edge.
     - Closed by the change.
   * - R109
     - First version of ECO 5: a read of CONTROL whose address handshake
       follows a held write returns the old value, against interface
       section 5.1.
     - medium
     - The interface gives the read's value from the edge at which the
       write is performed (sections 5.1 and 6.5).
     - Interface sections 5.1 and 6.5.
     - Agreed.
   * - R110
     - First version of ECO 5: the times from an AXI reset, a host reset and
       a loss of lock to zero line lanes moved away from the documented
       figures, which no test measures.
     - medium
     - Measured again on the repaired RTL and given in interface sections
       2.2 and 6.3.
     - A simulation that counts ``clk_line`` edges from each cause.
     - Agreed.
   * - R111
     - First version of ECO 5: nothing bounded the skew between the two
       halves entering their exchange reset.
     - low
     - Each half now resets on an edge of its own clock, and the host half
       leaves its reset only after seeing the register half leave it.
     - Reasoning.
     - Closed by the change.
   * - R112
     - Second version of ECO 5: an event raised in the first two
       ``clk_host`` cycles of an AXI reset is lost with the snapshot that
       the exchange reset drops.
     - high
     - The events of the snapshot in flight go back to the waiting events
       when the exchange reset drops it (section 8.2).
     - A simulation that raises an event at each edge around an AXI reset.
     - Passed: every event sets its bit after the reset.
   * - R113
     - Second version of ECO 5: the register block can take a snapshot
       while the host half's exchange reset clears it, so STATUS can show a
       mix of old bits and zeros for one cycle.
     - medium
     - The snapshot and the control shadow keep their values through the
       exchange reset; only the handshake flags reset.
     - Reasoning, and the host reset pulses of ``resets``.
     - Closed by the change.
   * - R114
     - Third version of ECO 5: a START written up to 10 ns before a host
       reset pulse of 0.1 to 0.6 ns, or at the second ``clk_axi`` edge after
       it, is taken by lane control after the pulse, and a whole test runs
       that the reset was to end (17 of 360 trials at nominal clocks). The
       BIST request's synchronizer left the host reset one edge before the
       exchange reset took it.
     - high
     - The request's synchronizer and edge detector take both the host
       reset and the exchange reset, and a request counts only while the
       exchange is out of reset (section 8.3).
     - A bench of the register block and lane control that writes START
       around host reset pulses of 0.1 to 0.6 ns.
     - Passed: no test runs after such a pulse.
   * - R115
     - Third version of ECO 5: after a host reset pulse under about 1.5 ns,
       the host half left its exchange reset for one or two ``clk_host``
       edges before the register half had entered its own, since the host's
       catch released before the register half's retimed reset fell.
     - medium
     - A third synchronizer on ``clk_axi`` falls with either pin and rises
       after the register half has left its reset, and the host half's
       stages take it (section 3.2).
     - The same bench, watching both halves' resets for 40 host pulses.
     - Passed: the host half stays in reset from the pin on.
   * - R116
     - Third version of ECO 5: the interface still said that an event in
       the first host cycles of an AXI reset could be lost.
     - low
     - Interface section 6.2 gives what the repaired design does.
     - Interface section 6.2.
     - Agreed.

3 Closure items
===============

The items below were taken up after the findings, on the way to the final
runs. Each is listed with the run or test that covers it and its status.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Item
     - Covered by
     - Status
   * - Derived power virus
     - ``make power-activity`` in hase_gbx signoff 15, against the targets
       of the Hase-GBX specification, section 15, and its bad case.
     - Passed (R3).
   * - IR hot spots at each level and flat
     - The whole sign-off runs and ``make flat-ir`` in hase_gbx signoff 15,
       with hase_gbx signoff 14 before the fixes.
     - Passed. Top 1.585%, partition 0.243% and flat 1.828%, each on VSS
       (R4).
   * - ``make signoff`` from a clean checkout
     - hase_gbx signoff 15 at commit 9bc44a7 with an empty build folder, in
       44.4 minutes with the thread counts pinned.
     - Passed. SIGNOFF PASS with 27 checks for the partition and 28 for the
       top, the record check, not applicable in a recording run, not among
       them, and every check of the project passes.
   * - Host reset at every phase of the status handshake
     - ``resets``, with a host reset 0 to 15 host cycles after a snapshot,
       and a START at the third ``clk_axi`` edge after the release.
     - Passed. A stale status copy fails at phases 10 and 12 (R1).
   * - Surviving mutants
     - The mutant checks of both whole sign-off runs. CI also runs the
       partition's mutants.
     - Limits met (85% of all mutants, 70% of the control mutants). The
       partition kills 30 of 30 mutants and 14 of 20 control mutants, the
       top 27 of 30 (90%) and 19 of 20. Each of the ten survivors is listed
       open with the reason no port can show it.
   * - Line code known answer
     - A known-answer codeword from the line standard itself.
     - Open (R13).
   * - Run table with worst slack
     - The run table's rows printed from each stage's reports, with a
       truncated report as bad case.
     - Done. Each row gives the worst setup slack at SS and the worst hold
       slack at FF wherever its stage report or run record holds them.
   * - Generated bump and partition feed points
     - ``make power-sources`` for both levels from the top's grid stage, and
       the floorplan check of the bumps and feed points against that stage,
       with a moved bump as bad case.
     - Passed for the top's bumps in hase_gbx signoff 15. Since hase_gbx
       checks 17 the partition's points are compared with its M6 pins, the
       top's M7 straps and the grid stage's file too, with a moved point as
       bad case, and pass on the layouts of ECO 1 (hase_gbx signoff 16).
   * - ECO stage
     - The stage between detailed routing and fill, which checks ``func``
       and then ``shift`` and repairs only what breaks the routed margins.
     - Done. Nothing was left to repair at either level in hase_gbx
       signoff 15.
   * - Hand-off views
     - ``make handoff`` for both levels, and ``make handoff-bad`` with two
       bad constraint files and, since hase_gbx checks 20, a file read at
       another corner than its own.
     - Passed in release 1.3 (hase_gbx signoff 18): all 12 view checks
       pass, the top's ``func`` constraints of ECO 3 read back without a
       warning, and both bad cases are rejected. Up to release 1.2 the
       top's ``func`` constraints gave one timer warning on the AXI reset.
       At release 1.4 (hase_gbx signoff 19) 11 of 12 passed (R62); with the
       constraints one file a mode and corner all 12 pass and the three
       bad cases are rejected (hase_gbx checks 20).
   * - Memory BIST on the final netlists
     - The ``bist`` test on the final netlists of both levels, and a run
       with stuck bits that must fail (hase_gbx checks 13).
     - Passed. All 40 memories clean in three runs, and both stuck bits
       caught (R9). On the layouts of ECO 1 ``make mbist-final-classes``
       also catches joined and aliased rows and blocked rises and falls in
       every run (R15).
   * - Integration notes
     - Hase-GBX integration notes, with the figures of hase_gbx signoff 15.
     - Done, and brought to ECO 1: BIST, its duration and fault classes,
       scan chain lengths and the power of hase_gbx signoff 16; and to
       ECO 2: the spare groups, their use and layers; and to ECO 3: the AXI
       reset since release 1.3, the layers and nets of the change, the
       spares left and the timer's clear arcs (section 10).
   * - ECO 1 from a clean checkout
     - ``make signoff`` rebuilds release 1.0, applies ECO 1 to both levels
       and runs the whole sign-off of both ECO configurations and every own
       check (hase_gbx signoff 16).
     - Passed. SIGNOFF PASS for both ECO configurations, with their frozen
       checks and goals, and every check of the project passes.
   * - ECO 2 from a clean checkout
     - ``make signoff`` rebuilds release 1.0, applies ECO 1 and then ECO 2
       to both levels, and runs the whole sign-off of both ECO 2
       configurations, every own check and the spare check with its two bad
       layouts (hase_gbx signoff 17).
     - Passed. SIGNOFF PASS for both ECO 2 configurations, with their
       frozen checks and goals, and every check of the project passes.
   * - ECO 3 from a clean checkout
     - ``make signoff`` rebuilds release 1.0, applies ECO 1 and ECO 2 to
       both levels and ECO 3 to the top, and runs the whole sign-off of the
       partition's ECO 2 and the top's ECO 3 configuration, every own
       check, the reset bench on the final netlists and the mask-layer
       comparison, each with its bad case (hase_gbx signoff 18).
     - Passed. SIGNOFF PASS for both configurations, the top's with its
       frozen check (base layers kept) and goals, and every check of the
       project passes.
   * - ECO 4 from a clean checkout
     - ``make signoff`` rebuilds release 1.0, applies ECOs 1 to 3 and then
       ECO 4 to both levels, and runs the whole sign-off of both ECO 4
       configurations, every own check on the ECO 4 layouts, the power
       target and the power breakdown before and after (hase_gbx signoff
       19).
     - SIGNOFF PASS for both ECO 4 configurations, with their frozen checks
       and goals, and every own check passes but the power target, which
       stays open at 124.563 mW against 118.8 mW after three attempts.
   * - Speed grade from a clean checkout
     - ``make signoff`` builds release 1.4 as before, then the speed grade
       from synthesis to GDS at both levels in release 1.4's footprint,
       runs the whole sign-off of both speed-grade configurations and every
       own check on the grade's layouts (hase_gbx signoff 20); ``make
       handoff`` writes and reads back the views of both grades and
       compares their abstracts (hase_gbx checks 21).
     - SIGNOFF PASS for both grades at both levels, the speed grade's
       frozen footprint kept with nothing excepted; every own check passes
       on the grade's layouts; all twelve view lines of each grade pass and
       the abstracts are equal; ``--release`` passes on both speed-grade
       configurations.

   * - Compact derivative from a clean checkout
     - ``make signoff`` builds release 1.4 and the speed grade as before,
       then the compact derivative from synthesis to GDS at both levels at
       60% starting utilization with release 1.4's pin order, runs the
       whole sign-off of both compact configurations and every own check
       on the derivative's layouts (hase_gbx signoff 21); ``make handoff``
       writes and reads back the views of all three builds and holds the
       derivative's abstracts to release 1.4's pin order (hase_gbx checks
       22).
     - SIGNOFF PASS for all three builds at both levels, the derivative's
       frozen ports and pin order kept; every own check passes on the
       derivative's layouts, its power target among them (128.090 mW
       against 132.034 mW); all twelve view lines of each build pass;
       ``--release`` passes on both compact configurations.
   * - Low-power release from a clean checkout
     - ``make signoff`` builds releases 1.4, 1.5 and 1.6 as before and the
       low-power release from synthesis to GDS at both levels in release
       1.4's top footprint, runs the whole sign-off of both low-power
       configurations and every own check on its layouts, the bench's own
       checks and their bad copies among them (hase_gbx signoff 22);
       ``make handoff`` writes and reads back the views of all four builds
       and holds the release's top abstract to release 1.4's footprint and
       its partition abstract to release 1.4's pin order (hase_gbx checks
       23).
     - SIGNOFF PASS for all four builds at both levels, the release's
       frozen ports, pins, pin order and outline kept; 113.400 mW at the
       virus against 118.8 mW; all twelve view lines of each build pass;
       ``--release`` passes on both low-power configurations.

4 Checked and found sound
=========================

The review also recomputed the following and found no fault: the frame
arithmetic (340 x 192 = 544 x 120 bits, and 1,088 + 1 = 363 x 3 slots), the
repacker phase against frames and markers, the elastic buffer's use of its
banks with a fill swing of about 10 of 256 slots, the three-cycle read path,
the partition outline of 112 x 75 um at 52% utilization, the pin counts
against the edge tracks, the top's own port paths, the number of scan chains
and the number of memories. The reading of the compact derivative's plan
recomputed both outlines against their caps, the elastic-buffer row's fit,
the neck between the memory rows, the top's width and area, the
utilizations, the bump count, the IR scaling, the power forecast, the idle
ratio, the port budgets, the memories' hold need of 63 ps, the 20 scan
chains and the partition's spare share, and found them sound. The reading
of the low-power release recomputed the staging's register counts and
parity depth, the fill mark's latency at three entries, the buffer's fill
at flush and restart, the power sum by level, the partition's outline and
elastic-buffer row, the stack in release 1.4's footprint, the setup floor
against 5% of the line period, the spares' share and the partition's IR,
and found them sound.
