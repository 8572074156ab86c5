==========================================================
hase_gbx checks 16: memory BIST fault classes, release 1.0
==========================================================

1 Run
=====

The memory BIST of release 1.0 (Hase-GBX specification, section 8.3) writes
5555... to the even rows and AAAA... to the odd rows of every memory, reads
all rows back, and repeats the test with the words inverted. Bit i of row r
therefore holds 1 in the first pass where r + i is even, and 0 in the second
pass. Each cell is written twice in a BIST run and passes through one
transition only, and any two rows whose addresses differ only above bit 0
are always written alike.

The testbench's BIST test (``+test=bist``) was run by the simulator on the
final netlists of release 1.0 (SHA-256 ``b746f4dc...`` for hase_gbx and
``31b89589...`` for hase_lane), at commit `716d2db` with the fault-model
patch. Bench and memory models came from the patched source copy that holds
the released design with fault-capable memory models and no other change.
The memory models take five kinds of unannounced fault, of which the bench is
not told, so that it expects a clean BIST.

========================= ==================================================
``+mem_fault`` entry      Fault
========================= ==================================================
``PATH:BIT:VALUE``        read-data bit held at VALUE in every row
``PATH:join:ROW:ROW``     two rows share one content (a decoder fault)
``PATH:alias:ROW:ROW``    a write of the first row also writes the second,
                          and reads are unaffected (a write decoder fault)
``PATH:rise:ROW:BIT``     a cell that holds 0 keeps 0 when 1 is written
``PATH:fall:ROW:BIT``     a cell that holds 1 keeps 1 when 0 is written
========================= ==================================================

A cell that has not been written since power-on holds X and takes its first
write of either value. The commands were as below.

.. code-block:: sh

   make eco-fault-source
   make mbist-final-classes MBIST_SOURCE=build/eco1/faults \
     MBIST_DESIGN=build/eco1/faults/hase_gbx.json MBIST_DIR=build/mbist_faults_dev/classes
   make mbist-final MBIST_SOURCE=build/eco1/faults \
     MBIST_DESIGN=build/eco1/faults/hase_gbx.json MBIST_DIR=build/mbist_faults_dev/clean

Each class was placed in exactly one 64x64 deskew memory of the top and one
128x64 interleaver memory of a partition. The test finishes three BIST runs,
two in a row and then, after a line reset has abandoned a fourth, one across
an AXI reset. The memories keep their content from one run to the next, so
each run was judged on its own. A class counts as caught only
if each of the three runs reports exactly its two memories in BIST_FAIL_TOP
and BIST_FAIL_LANE, read through AXI, and only from a simulation that the
judge of hase_gbx checks 13 found complete.

2 Result
========

``mbist-final-classes`` failed, as expected on release 1.0. The stuck bits
and the blocked fall were caught in all three runs. The joined and aliased
rows escaped every run, and the blocked rise escaped the first run in both
memories. The aliased rows were added after the review of the ECO plan
showed that a march over a row-dependent word misses a write of a low row
that also reaches a higher row of the other parity. They were run alone
with ``make mbist-final-alias`` and the same variables.

========== ============================================== ======= ======= =======
Class      Memory and fault                               Run 1   Run 2   Run 3
========== ============================================== ======= ======= =======
stuck bits deskew lane 2, slot 1: bit 17 held at 1        caught  caught  caught
stuck bits interleaver lane 3, branch 1: bit 40 held at 0 caught  caught  caught
join       deskew lane 1, slot 0: rows 2 and 4            escaped escaped escaped
join       interleaver lane 2, branch 2: rows 10 and 42   escaped escaped escaped
alias      deskew lane 1, slot 0: row 0 into row 1        escaped escaped escaped
alias      interleaver lane 2, branch 2: row 3 into 100   escaped escaped escaped
no rise    deskew lane 1, slot 0: row 5, bit 9            escaped caught  caught
no rise    interleaver lane 2, branch 2: row 37, bit 41   escaped caught  caught
no fall    deskew lane 1, slot 0: row 5, bit 9            caught  caught  caught
no fall    interleaver lane 2, branch 2: row 37, bit 41   caught  caught  caught
========== ============================================== ======= ======= =======

The registers read through AXI after each run are given below. BIST_FAIL_TOP
bit 3 is lane 1, slot 0 and BIST_FAIL_LANE bit 16 is lane 2, branch 2, as the
register map gives. No run reported a memory that held no fault.

=========== ======================= ======================= =======================
Class       Run 1 (TOP, LANE)       Run 2 (TOP, LANE)       Run 3 (TOP, LANE)
=========== ======================= ======================= =======================
stuck bits  00000080, 00400000      00000080, 00400000      00000080, 00400000
join        00000000, 00000000      00000000, 00000000      00000000, 00000000
alias       00000000, 00000000      00000000, 00000000      00000000, 00000000
no rise     00000000, 00000000      00000008, 00010000      00000008, 00010000
no fall     00000008, 00010000      00000008, 00010000      00000008, 00010000
=========== ======================= ======================= =======================

With the same copy and no fault, ``mbist-final`` passed with all 40 memories
clean in three runs. BIST_DONE was seen 570, 569 and 564 host cycles after
START in every simulation. Each simulation took 1 to 3 s on 4 threads, and
the whole ``mbist-final-classes`` took 13.5 s.

3 Causes
========

Rows 2 and 4, and rows 10 and 42, have the same parity. Both rows of a pair
are written the same word in both passes, so the write of the second row
leaves the shared content as the first row expects it, and every read
matches. In a trial, rows 2 and 3 and rows 10 and 11 joined in the same
memories were caught in all three runs, since their words differ. The
pattern can tell two rows apart only by address bit 0.

A write of row 0 that also reaches row 1, and of row 3 that also reaches
row 100, is undone when the higher row is written later in the same
ascending pass, and reads are not affected, so nothing shows.

Row 5, bit 9 and row 37, bit 41 hold 1 in the first pass and 0 in the
second. In the first run after power-on, the first write finds X and takes
1, and the second write is a fall. The rise from 0 to 1 is first tried by
the first pass of the next run, which then reads 0 and fails. A blocked fall
in the same cell is tried inside every run and is caught at once. At a cell
of the other parity the two directions swap, and in trials at row 5, bit 8
and row 37, bit 40 a blocked fall escaped the first run while a blocked
rise was caught in all three. In a run that follows power-on, each cell is
thus tried in one direction only, and half of the transition faults escape.
Runs 2 and 3 catch them only because the run before left the inverse word
behind, which a chip that tests once after power-on never has.

The BIST of ECO 1 replaces this pattern. The same command with the ECO's
sources must then pass, with every class caught in every run.

4 Log
=====

The class judge printed the following, with the memory names of its own
lines shortened here to ``deskew`` for ``u_deskew.g_lane[1].g_slot[0].u_ram``
and ``interleaver`` for ``u_lane2.u_interleaver.g_branch[2].u_ram``.

.. code-block:: text

   mem_fault: rows 2 and 4 of hase_gbx_tb.dut.u_deskew.g_lane[1].g_slot[0].u_ram.u_macro (64x64) joined
   mem_fault: rows 10 and 42 of hase_gbx_tb.dut.u_lane2.u_interleaver.g_branch[2].u_ram.u_macro (128x64) joined
   mbist-final-classes: join run 1: reported no memory, escaped in both memories
   mbist-final-classes: join: FAIL, not caught in every run: run 1 in both memories, run 2 in both memories, run 3 in both memories
   mem_fault: row 5 bit 9 of hase_gbx_tb.dut.u_deskew.g_lane[1].g_slot[0].u_ram.u_macro (64x64) cannot rise
   mbist-final-classes: rise run 1: reported no memory, escaped in both memories
   mbist-final-classes: rise run 2: reported deskew interleaver, caught in both memories
   mbist-final-classes: rise: FAIL, not caught in every run: run 1 in both memories
   mbist-final-classes: fall: PASS, caught in all 3 runs in deskew and interleaver
   mbist-final-classes: FAIL, not caught in every run in both memories: join rise

5 Bad inputs
============

The class check also failed, as it must, on the inputs below. These trials
are not kept as cases.

============================================ ==============================================
Input                                        Verdict
============================================ ==============================================
join fault naming slot 7, which no lane has  faults placed in 0 memories of 64x64, not 1
time-out of 1 s                              the run was not judged complete (bench stopped)
a stuck bit in a third memory beside rise    run 1 to 3 reported u_lane0.g_eb_bank[1].u_ram
                                             outside this class
bench of the released tree, models of copy   the bench file lies outside the copy
join with the released memory models         the simulation did not reach the bench's end
missing top netlist, all four classes        each class not judged complete
============================================ ==============================================

The released models reject a join entry as malformed and stop the
simulation, so that a class run on them can never count as an escape. With
the released sources, ``mbist-final`` and ``mbist-final-bad`` passed
unchanged.

6 Not checked
=============

The classes were placed in one deskew and one interleaver memory. The
elastic-buffer memories, checked on the line clock, took no join or
transition fault. The simulation starts every cell at X, which takes its
first write. In silicon a cell starts at 0 or 1, so a first-run escape
depends on its power-on state, and the simulation shows the case in which
the cell escapes. The models do not inject coupling between cells, a row
that cannot be reached, a write that goes to the wrong row alone, faults of
the write mask (tied to all ones by the wrappers) or any read or write
timing, since the simulation has no delays. Verilator, which runs the
bench in the sign-off, is two-state, so there a cell never holds X and a
first-run escape depends on the value it starts with.
