===============================================
hase_gbx checks 13: memory BIST, final netlists
===============================================

1 Run
=====

The testbench's BIST test (``+test=bist``) was run by the simulator on the
final netlists (stage ``10_final``) of the top and of the partition, the top
with its four partition instances, at commit 15482a2. These are the netlists
that checks 12 read (SHA-256 ``980df46f...`` for hase_gbx and ``5397009d...``
for hase_lane). The netlists were copied before the run and hold the 12
deskew memories of the top and, in each partition, 3 interleaver and 4
elastic-buffer memories, 40 in all. The commands were as below, with the
build folder moved for the trial.

.. code-block:: sh

   make mbist-final MBIST_DIR=build/mbist_dev
   make mbist-final-bad MBIST_DIR=build/mbist_dev

The test starts BIST through the register port twice, abandons one test by a
line reset, and then runs one more across an AXI reset. After each of the
three finished tests the check takes STATUS, BIST_FAIL_TOP and BIST_FAIL_LANE
from the AXI read responses in the bench's trace, decodes every set bit to
its memory, and passes only if all three are clean, the bench passed and the
simulation reached the bench's end.

2 Result
========

Both targets passed. The table below gives the results read through AXI and
the run times on 4 threads.

=============== ========== ============= ============== ========== ==========
Target          STATUS     BIST_FAIL_TOP BIST_FAIL_LANE simulation make, wall
=============== ========== ============= ============== ========== ==========
mbist-final     00000200   00000000      00000000       2 s        2.9 s
mbist-final-bad 00000600   00000080      00400000       2 s        3.0 s
=============== ========== ============= ============== ========== ==========

BIST_DONE was seen 564 to 570 host cycles after START, against the 516 host
cycles that a partition's test takes (Hase-GBX specification, section 8.3).

3 Stuck bits
============

``mbist-final-bad`` holds bit 17 of ``u_deskew.g_lane[2].g_slot[1].u_ram``
(64x64) at 1 and bit 40 of ``u_lane3.u_interleaver.g_branch[1].u_ram``
(128x64) at 0, in every row, through the memory models' ``+mem_fault``
plusarg. The bench is not told of these faults and expects a clean BIST, so
the run must fail. The target passes only if exactly one memory of each
kind took a fault and all three tests report these two memories and no
other. BIST_FAIL_TOP bit 7 is lane 2, slot 1, and BIST_FAIL_LANE bit 22 is
lane 3, interleaver branch 1, as the register map gives.

4 Log
=====

The clean run printed the following.

.. code-block:: text

   simulation: 2 s, exit status 0
   mbist: bench exit status 0, 3 s
   mbist: run 1 STATUS 00000200 BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000
   mbist: run 2 STATUS 00000200 BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000
   mbist: run 3 STATUS 00000200 BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000
   mbist-final: PASS, 40 memories clean in 3 BIST runs, BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000 read through AXI

The run with the stuck bits printed the following, after the bench's own
failures on the same reads (``read 024: 00000080 response 00, expected
00000000``).

.. code-block:: text

   mem_fault: bit 17 of hase_gbx_tb.dut.u_deskew.g_lane[2].g_slot[1].u_ram.u_macro (64x64) held at 1
   mem_fault: bit 40 of hase_gbx_tb.dut.u_lane3.u_interleaver.g_branch[1].u_ram.u_macro (128x64) held at 0
   mbist: run 1 STATUS 00000600 BIST_FAIL_TOP 00000080 BIST_FAIL_LANE 00400000
   mbist: run 2 STATUS 00000600 BIST_FAIL_TOP 00000080 BIST_FAIL_LANE 00400000
   mbist: run 3 STATUS 00000600 BIST_FAIL_TOP 00000080 BIST_FAIL_LANE 00400000
   mbist-final (stuck bits): FAIL, 3 of 3 BIST runs failed, BIST_FAIL_TOP 00000080 BIST_FAIL_LANE 00400000: u_deskew.g_lane[2].g_slot[1].u_ram u_lane3.u_interleaver.g_branch[1].u_ram
   mbist-final-bad: PASS, the stuck bits of u_deskew.g_lane[2].g_slot[1].u_ram u_lane3.u_interleaver.g_branch[1].u_ram were caught in every run

5 Not checked
=============

The simulation has no delays, so the memories' read and write timing is not
exercised. The models hold a read-data bit only, so faults in the address
decoder, the write mask or between cells are not injected. The
specification's pattern gives every even row the same word and every odd row
its inverse, so a decoder fault that joins two rows of the same parity
(any address bit but bit 0) would pass the BIST. In trials the check also
failed, as it must, on a missing netlist, a time-out of 1 s, a netlist with
the wrong memory count, a malformed fault, a fault in a third memory and a
fault that names no memory. These trials are not kept as cases.
