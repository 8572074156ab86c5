==================================================================================
hase_gbx signoff 18: ECO 3 (AXI reset, metal only) by make signoff, clean checkout
==================================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit
``9734d57`` with an empty build/ and an empty HOME, with 8 threads for
layout and ``-j 8`` for sign-off. It rebuilt release 1.0 to GDS, applied
ECO 1 and ECO 2 to both levels and ECO 3 to the top, ran the whole sign-off
of the partition's ECO 2 configuration and of the top's ECO 3
configuration with ``--record``, and then the project's own checks on those
layouts. It took 3,083 s (51.4 minutes), with CI running beside it for its
first 14 minutes. The summary of build/signoff_all:

.. code-block:: text

   commit 9734d57 with local changes
   started 2026-12-21 17:01 UTC, 3083 s
   layout_hase_lane       PASS            29 s  build/signoff_all/layout_hase_lane.log
   views_hase_lane        PASS             5 s  build/signoff_all/views_hase_lane.log
   layout_hase_gbx        PASS            73 s  build/signoff_all/layout_hase_gbx.log
   eco_source             PASS             0 s  build/signoff_all/eco_source.log
   eco_hase_lane          PASS            22 s  build/signoff_all/eco_hase_lane.log
   eco_hase_gbx           PASS            44 s  build/signoff_all/eco_hase_gbx.log
   spares_hase_lane       PASS            20 s  build/signoff_all/spares_hase_lane.log
   spares_hase_gbx        PASS            62 s  build/signoff_all/spares_hase_gbx.log
   eco3_source            PASS             1 s  build/signoff_all/eco3_source.log
   eco3_hase_gbx          PASS            67 s  build/signoff_all/eco3_hase_gbx.log
   signoff_hase_lane_eco2 SIGNOFF PASS hase_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   690 s  build/signoff_all/signoff_hase_lane_eco2.log
   signoff_hase_gbx_eco3  SIGNOFF PASS hase_gbx_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record  1667 s  build/signoff_all/signoff_hase_gbx_eco3.log
   spares_check_hase_lane PASS             2 s  build/signoff_all/spares_check_hase_lane.log
   spares_check_hase_gbx  PASS             4 s  build/signoff_all/spares_check_hase_gbx.log
   spares_bad_hase_lane   PASS             5 s  build/signoff_all/spares_bad_hase_lane.log
   spares_bad_hase_gbx    PASS            16 s  build/signoff_all/spares_bad_hase_gbx.log
   scan_shift_hase_lane   PASS             1 s  build/signoff_all/scan_shift_hase_lane.log
   scan_shift_hase_gbx    PASS             4 s  build/signoff_all/scan_shift_hase_gbx.log
   four_state             PASS             1 s  build/signoff_all/four_state.log
   four_state_final       PASS             9 s  build/signoff_all/four_state_final.log
   flat_timing            PASS            35 s  build/signoff_all/flat_timing.log
   flat_ir                PASS             2 s  build/signoff_all/flat_ir.log
   power_activity         PASS           190 s  build/signoff_all/power_activity.log
   counts                 PASS             3 s  build/signoff_all/counts.log
   targets_hase_lane      PASS             4 s  build/signoff_all/targets_hase_lane.log
   targets_hase_gbx       PASS             8 s  build/signoff_all/targets_hase_gbx.log
   targets_bad_hase_gbx   PASS             1 s  build/signoff_all/targets_bad_hase_gbx.log
   mbist_final            PASS             4 s  build/signoff_all/mbist_final.log
   mbist_final_classes    PASS            17 s  build/signoff_all/mbist_final_classes.log
   eco3_bench_final       PASS             7 s  build/signoff_all/eco3_bench_final.log
   eco3_bench_bad         PASS             3 s  build/signoff_all/eco3_bench_bad.log
   eco3_layers            PASS            41 s  build/signoff_all/eco3_layers.log
   eco3_layers_bad        PASS            46 s  build/signoff_all/eco3_layers_bad.log
   signoff: 0 failed, 0 open

Both sign-off runs ended in SIGNOFF PASS, the [frozen] checks and the goals
on the ECO's size included. ``record`` is not applicable in a recording
run. The summary's "with local changes" is the recording itself: the run
added the 16 figures of ``hase_gbx_eco3`` to runs/signoff.csv, which had
none, and those rows were committed afterwards (``aff327b``). The
partition's figures equal those already recorded. The development runs
before this one, in the working checkout, gave the same figures and the
same stage reports.

2 Figures
=========

The table gives the figures of release 1.2 (hase_gbx signoff 17) and of
this run. Drop is in percent of 0.7 V, power at TT over the virus window.
Check counts are the checks passed, the record check not among them.

======================= ================== ==================
Figure                  release 1.2        ECO 3 (run 18)
======================= ================== ==================
partition checks        29                 29
partition setup, SS     +121.27 ps         +121.27 ps
partition hold, FF      +11.88 ps          +11.88 ps
partition VDD / VSS     0.20886 / 0.24286  0.20886 / 0.24286
partition power         39.319 mW          39.319 mW
top checks              30                 30
top setup, SS           +110.53 ps         +110.53 ps
top hold, FF            +13.06 ps          +13.06 ps
top VDD / VSS           1.2593 / 1.586     1.2593 / 1.586
block power             243.127 mW         243.127 mW
flat setup / hold       +107.49 / +12.35   +107.49 / +12.35
flat worst (1.25 x)     1.829 (2.286)      1.829 (2.286)
idle / virus cells      4.807 / 132.034 mW 4.807 / 132.034 mW
top mutants, all /      27/30, 19/20       27/30, 19/20
control
top coverage, lines /   99.3%, 98.2%       99.3%, 98.2%
branches
timed endpoints, top    38,221             38,216
cells in all            107,329            107,329
======================= ================== ==================

Every figure is the same but the top's timed endpoints, five fewer: the
five gate inputs of ``port_live`` that the bound from ``rst_axi_n`` made
path ends. The handshake outputs' own slack and the fall delays are in the
layout record (hase_gbx ECO 3, layout 01).

The goals were set before any layout, from the plan (Hase-GBX
specification, section 13.5), and none was changed:

================ ===================
Figure           top (goal)
================ ===================
cells added      0 (at most 0)
cells removed    0 (at most 0)
cells moved      0 (at most 0)
cells resized    0 (at most 0)
nets rerouted    2 (at most 4)
================ ===================

The frozen, goal, equivalence and levels items of the top's run:

.. code-block:: text

   hase_gbx_eco3 frozen ports: 0 changes
   hase_gbx_eco3 frozen netlist: 0 changes
   hase_gbx_eco3 frozen clock_tree: 0 changes
   hase_gbx_eco3 frozen logic: 0 changes
   hase_gbx_eco3 frozen placement: 0 changes
   hase_gbx_eco3 frozen base_layers: 0 changes
   hase_gbx_eco3 frozen pins: 0 changes
   hase_gbx_eco3 frozen pin_order: 0 changes
   hase_gbx_eco3 frozen outline: 0 changes
   hase_gbx_eco3 frozen layer/V0: 0 changes
   hase_gbx_eco3 frozen layer/V7: 0 changes
   hase_gbx_eco3 frozen layer/M8: 0 changes
   hase_gbx_eco3 frozen layer/V8: 0 changes
   hase_gbx_eco3 frozen layer/M9: 0 changes
   hase_gbx_eco3 frozen listed: 0 frozen.except names that match no change
   note: netlist: frozen.except allows 1 changes
   note: logic: frozen.except allows 5 changes
   hase_gbx_eco3 goals cells_added: 0 (at most 0)
   hase_gbx_eco3 goals cells_removed: 0 (at most 0)
   hase_gbx_eco3 goals cells_moved: 0 (at most 0)
   hase_gbx_eco3 goals cells_resized: 0 (at most 0)
   hase_gbx_eco3 goals nets_rerouted: 2 (at most 4)
   hase_gbx_eco3 equiv outputs: 810 of 810 outputs proved equal to the synthesised netlist
   hase_gbx_eco3 equiv registers: 8257 of 8257 registers' next states proved equal to the synthesised netlist
   hase_gbx_eco3 levels hase_lane: build/eco2/hase_lane/signoff/report.json says PASS

The own checks on the same layouts (the scan, flat, power, count, floorplan
and BIST lines are as in hase_gbx signoff 17, on the top of ECO 3):

.. code-block:: text

   SCAN SHIFT PASS: 20 chains, 4 copies of hase_lane from their netlist included
   four-state: PASS on the final netlists build/eco2/hase_lane/results/10_final.v build/eco3/hase_gbx/results/10_final.v (four-state: port running 4288 host cycles after the enable, STATUS 00000033)
   flat timing passed: 4 of 4 runs clean
   worst flat drop 1.829% (VSS, u_lane1), limit 2.4% (3.0% at 1.25 times the power)
   PASS idle power: 4.807 mW idle, 132.034 mW virus, 3.64% (limit 15%)
   PASS SLVT share in all: 0.57 % (607 of 107,329 cells), at most 32 %
   mbist-final: PASS, 40 memories clean in 3 BIST runs, BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000 read through AXI
   mbist-final-classes: PASS, stuck bits, joined rows, aliased rows, rise and fall caught in all 3 runs in both memories
   spares: PASS on build/eco3/hase_gbx/results/10_final.def
   [33980.152 ns] resets: AXI release: write 010 and read 004 presented with the release, taken at E3
   [46833.938 ns] resets: AXI release: write 00c and read 010 presented after E2, taken at E3
   [46898.249 ns] resets: AXI release: write 010 and read 000 presented in reset, taken at E3
   eco3-bench-final: PASS, +test=resets on build/eco2/hase_lane/results/10_final.v and build/eco3/hase_gbx/results/10_final.v
   BENCH FAIL at 4.356 ns: AXI ready or valid high while the synchronized AXI reset is asserted: aw 1 w 0 b 0 ar 0 r 0
   eco3-bench-bad: PASS, axi_awready out of reset was rejected by the synchronized reset assertion
   layer xor: PASS, only M2, V1, V2, M3, V3, M4 differ
   FAIL M1 (19/0): 1 windows differ, first at 25.439 2.397
   layer xor: PASS, the bad GDS fails on M1

3 Hand-off and release
======================

In the same checkout, ``make handoff`` then wrote the views of the
partition of ECO 2 and the top of ECO 3 in 76 s and read them back. All
twelve view lines pass; the top's ``func`` SDC of ECO 3 reads back at SS,
TT and FF without a warning, and ``handoff_sdc`` is closed.

.. code-block:: text

   PASS hase_lane  GDS      106.164 x 72.090 um, 112 cells, 6 fill masters
   PASS hase_lane  LEF      106.164 x 72.090 um, 419 pins (E M4:193 M6:4; W M4:194 M6:28), supply VDD VSS on M6, blockages LVTN LVTP M1 M2 M3 M4 M5 M6...
   PASS hase_lane  Liberty  SS 0.63 V 840 arcs, TT 0.7 V 840 arcs, FF 0.77 V 840 arcs
   PASS hase_lane  Netlist  15695 cells, 4080 scan flops, 154 clock tree buffers
   PASS hase_lane  SPEF     15902 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   PASS hase_lane  SDC      func shift, standard commands only, read back at SS TT FF (6 sessions) without a warning, slack as with the project's cons...
   PASS hase_gbx   GDS      159.894 x 317.520 um, 203 cells, 6 fill masters, hase_lane x4 with 281118 instances as in its own GDS
   PASS hase_gbx   LEF      159.894 x 317.520 um, 1691 pins (E M4:1 M6:769; S M5:151; W M4:768 M6:2), supply VDD VSS on M9, blockages LVTN LVTP M1 M2 ...
   PASS hase_gbx   Liberty  SS 0.63 V 3313 arcs, TT 0.7 V 3313 arcs, FF 0.77 V 3313 arcs, hase_lane views as the top's layout read them
   PASS hase_gbx   Netlist  44593 cells, 8310 scan flops, 527 clock tree buffers, hase_lane x4 as a module, hase_lane.v beside it
   PASS hase_gbx   SPEF     45754 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   PASS hase_gbx   SDC      func shift, standard commands only, read back at SS TT FF (6 sessions) without a warning, slack as with the project's cons...

``signoff run --release`` on the same layouts, after the recorded figures
were committed, gave SIGNOFF PASS for ``hase_lane_eco2`` (29 checks and the
record check, in 648 s) and for ``hase_gbx_eco3`` (30 checks and the record
check, in 1,566 s), with the levels check on the partition's whole run and
the record check comparing 18 figures with runs/signoff.csv.

4 Not run
=========

The benches run without delays, so the outputs' fall at the assertion is
given by the timer, not simulated. Test pattern generation is not run, and
the input of ``port_live`` that now carries the synchronized reset cannot
be tested by scan (Hase-GBX design review, R45).
