==============================================================================
hase_gbx signoff 20: both grades by make signoff, clean checkout (release 1.5)
==============================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit
``5749b7e`` with an empty build/ and an empty HOME, with 8 threads for
layout and ``-j 8`` for sign-off. It rebuilt release 1.0 to GDS, applied
ECO 1 and ECO 2 to both levels, ECO 3 to the top and ECO 4 to both levels,
ran the whole sign-off of both ECO 4 configurations and the own checks on
their layouts, then built the speed grade from synthesis to GDS at both
levels, ran the whole sign-off of both speed-grade configurations and the
own checks on the grade's layouts. It took 5,307 s (88.5 minutes), with
development runs of the grade beside it for its first half hour. The
summary of build/signoff_all:

.. code-block:: text

   commit 5749b7e with local changes
   started 2026-12-22 03:12 UTC, 5307 s
   layout_hase_lane       PASS            37 s  build/signoff_all/layout_hase_lane.log
   views_hase_lane        PASS             9 s  build/signoff_all/views_hase_lane.log
   layout_hase_gbx        PASS           131 s  build/signoff_all/layout_hase_gbx.log
   eco_source             PASS             1 s  build/signoff_all/eco_source.log
   eco_hase_lane          PASS            32 s  build/signoff_all/eco_hase_lane.log
   eco_hase_gbx           PASS            60 s  build/signoff_all/eco_hase_gbx.log
   spares_hase_lane       PASS            29 s  build/signoff_all/spares_hase_lane.log
   spares_hase_gbx        PASS            69 s  build/signoff_all/spares_hase_gbx.log
   eco3_source            PASS             1 s  build/signoff_all/eco3_source.log
   eco3_hase_gbx          PASS            85 s  build/signoff_all/eco3_hase_gbx.log
   eco4_hase_lane         PASS            96 s  build/signoff_all/eco4_hase_lane.log
   eco4_hase_gbx          PASS           566 s  build/signoff_all/eco4_hase_gbx.log
   signoff_hase_lane_eco4 SIGNOFF PASS hase_lane_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   742 s  build/signoff_all/signoff_hase_lane_eco4.log
   signoff_hase_gbx_eco4  SIGNOFF PASS hase_gbx_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record  1257 s  build/signoff_all/signoff_hase_gbx_eco4.log
   spares_check_hase_lane PASS             1 s  build/signoff_all/spares_check_hase_lane.log
   spares_check_hase_gbx  PASS             3 s  build/signoff_all/spares_check_hase_gbx.log
   spares_bad_hase_lane   PASS             3 s  build/signoff_all/spares_bad_hase_lane.log
   spares_bad_hase_gbx    PASS             8 s  build/signoff_all/spares_bad_hase_gbx.log
   scan_shift_hase_lane   PASS             1 s  build/signoff_all/scan_shift_hase_lane.log
   scan_shift_hase_gbx    PASS             2 s  build/signoff_all/scan_shift_hase_gbx.log
   four_state             PASS             1 s  build/signoff_all/four_state.log
   four_state_final       PASS             4 s  build/signoff_all/four_state_final.log
   flat_timing            PASS            18 s  build/signoff_all/flat_timing.log
   flat_ir                PASS             1 s  build/signoff_all/flat_ir.log
   power_activity         PASS           118 s  build/signoff_all/power_activity.log
   power_target           OPEN (power_recovery)     0 s  build/signoff_all/power_target.log
   power_breakdown        PASS           133 s  build/signoff_all/power_breakdown.log
   counts                 PASS             2 s  build/signoff_all/counts.log
   targets_hase_lane      PASS             2 s  build/signoff_all/targets_hase_lane.log
   targets_hase_gbx       PASS             5 s  build/signoff_all/targets_hase_gbx.log
   targets_bad_hase_gbx   PASS             0 s  build/signoff_all/targets_bad_hase_gbx.log
   mbist_final            PASS             2 s  build/signoff_all/mbist_final.log
   mbist_final_classes    PASS            12 s  build/signoff_all/mbist_final_classes.log
   eco3_bench_final       PASS             4 s  build/signoff_all/eco3_bench_final.log
   eco3_bench_bad         PASS             2 s  build/signoff_all/eco3_bench_bad.log
   eco3_layers            PASS            22 s  build/signoff_all/eco3_layers.log
   eco3_layers_bad        PASS            23 s  build/signoff_all/eco3_layers_bad.log
   speed_source           PASS             0 s  build/signoff_all/speed_source.log
   speed_hase_lane        PASS            32 s  build/signoff_all/speed_hase_lane.log
   speed_hase_gbx         PASS            92 s  build/signoff_all/speed_hase_gbx.log
   signoff_hase_lane_speed SIGNOFF PASS hase_lane_speed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   372 s  build/signoff_all/signoff_hase_lane_speed.log
   signoff_hase_gbx_speed SIGNOFF PASS hase_gbx_speed: 30 passed; not applicable: antenna, rebuilt, faults, record  1122 s  build/signoff_all/signoff_hase_gbx_speed.log
   speed_spares_hase_lane PASS             2 s  build/signoff_all/speed_spares_hase_lane.log
   speed_spares_hase_gbx  PASS             4 s  build/signoff_all/speed_spares_hase_gbx.log
   speed_spares_bad_hase_lane PASS             4 s  build/signoff_all/speed_spares_bad_hase_lane.log
   speed_spares_bad_hase_gbx PASS            10 s  build/signoff_all/speed_spares_bad_hase_gbx.log
   speed_scan_shift_hase_lane PASS             0 s  build/signoff_all/speed_scan_shift_hase_lane.log
   speed_scan_shift_hase_gbx PASS             3 s  build/signoff_all/speed_scan_shift_hase_gbx.log
   speed_four_state_final PASS             6 s  build/signoff_all/speed_four_state_final.log
   speed_flat_timing      PASS            24 s  build/signoff_all/speed_flat_timing.log
   speed_flat_ir          PASS             1 s  build/signoff_all/speed_flat_ir.log
   speed_power_activity   PASS           125 s  build/signoff_all/speed_power_activity.log
   speed_counts           PASS             1 s  build/signoff_all/speed_counts.log
   speed_targets_hase_lane PASS             2 s  build/signoff_all/speed_targets_hase_lane.log
   speed_targets_hase_gbx PASS             5 s  build/signoff_all/speed_targets_hase_gbx.log
   speed_mbist_final      PASS             2 s  build/signoff_all/speed_mbist_final.log
   speed_mbist_final_classes PASS            11 s  build/signoff_all/speed_mbist_final_classes.log
   speed_eco3_bench_final PASS             5 s  build/signoff_all/speed_eco3_bench_final.log
   speed_eco3_bench_bad   PASS             2 s  build/signoff_all/speed_eco3_bench_bad.log
   signoff: 0 failed, 1 open

Every sign-off run ended in SIGNOFF PASS. ``record`` is not applicable in a
recording run; the summary's "with local changes" is the recording
itself. The base grade's figures came out as in hase_gbx signoff 19, so its
rows of runs/signoff.csv are unchanged, and the speed grade's 32 rows are
those that the recording runs on the same layouts had given before
(``2dd0433``). The one open step is the power target of ECO 4, on the
pending list as ``power_recovery``.

The layouts of both grades are those of the development runs, byte for
byte: release 1.4's final DEF files equal those of hase_gbx signoff 19, and
the speed grade's those of hase_gbx speed 01.

2 Figures
=========

The table gives the figures of both grades from this run. Drop is in
percent of 0.7 V, power at TT over the virus window. Check counts are the
checks passed, the record check not among them.

======================= ================== ==================
Figure                  release 1.4        speed grade
======================= ================== ==================
clk_line / clk_host     846.2 / 903.5 ps   735.8 / 785.6 ps
partition checks        29                 29
partition setup, SS     +75.69 ps          +165.11 ps
partition hold, FF      +8.45 ps           +13.35 ps
partition VDD / VSS     0.208 / 0.21086    0.204 / 0.259
partition power         38.398 mW          42.418 mW
top checks              30                 30
top setup, SS           +61.01 ps          +82.77 ps
top hold, FF            +8.17 ps           +14.58 ps
top VDD / VSS           1.1634 / 1.5483    1.336 / 1.712
block power             235.69 mW          264.169 mW
flat setup / hold       +58.45 / +5.32     +86.89 / +13.52
flat worst (1.25 x)     1.759 (2.199)      1.972 (2.465)
virus / idle cells      124.563 / 3.766 mW 152.990 / 5.951 mW
SLVT share in all       0.26%              1.45%
cells in all            104,713            107,336
======================= ================== ==================

The speed grade's [frozen] check kept ports, pins, pin order and outline
against release 1.4's routed layouts at both levels, with nothing
excepted. Its own checks on the grade's layouts:

.. code-block:: text

   SCAN SHIFT PASS: 20 chains, 4 copies of hase_lane from their netlist included
   four-state: PASS on the final netlists build/speed/hase_lane/results/10_final.v build/speed/hase_gbx/results/10_final.v
   flat timing passed: 4 of 4 runs clean
   worst flat drop 1.972% (VSS, u_lane1), limit 2.4% (3.0% at 1.25 times the power)
   PASS idle power: 5.951 mW idle, 152.990 mW virus, 3.89% (limit 15%)
   PASS SLVT share in all: 1.45 % (1,553 of 107,336 cells), at most 32 %
   PASS share: 522 cells, 57.47 um2, 2.38% of 2410.26 um2 of standard cells (tap and fill aside)
   PASS share: 1736 cells, 169.94 um2, 2.76% of 6150.49 um2 of standard cells (tap and fill aside)
   mbist-final: PASS, 40 memories clean in 3 BIST runs, BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000 read through AXI
   eco3-bench-final: PASS, +test=resets on build/speed/hase_lane/results/10_final.v and build/speed/hase_gbx/results/10_final.v

The virus and idle runs of the grade ran at ``+period_ns=0.7856``, from the
grade's design description.

3 Hand-off and release
======================

Then, in a second checkout at ``2dd0433`` (the same code, with the recorded
figures) reading the same build folder, ``make handoff`` wrote the views of
both grades and read them back in 2.4 minutes (hase_gbx checks 21). All
twelve view lines of each grade pass, and the abstract of each level of the
speed grade equals the base grade's in outline and pins:

.. code-block:: text

   PASS hase_lane  GDS      106.164 x 72.090 um, 109 cells, 6 fill masters
   PASS hase_lane  Netlist  15598 cells, 4078 scan flops, 173 clock tree buffers
   PASS hase_lane  SDC      func shift at SS TT FF (6 files), standard commands only, each read back at its corner ...
   PASS hase_gbx   GDS      159.894 x 317.520 um, 212 cells, 6 fill masters, hase_lane x4 with 280103 instances ...
   PASS hase_gbx   Netlist  44988 cells, 8309 scan flops, 632 clock tree buffers, hase_lane x4 as a module ...
   PASS hase_gbx   SDC      func shift at SS TT FF (6 files), standard commands only, each read back at its corner ...
   footprint: PASS, build/handoff_speed/hase_lane/hase_lane.lef against build/handoff/hase_lane/hase_lane.lef
   footprint: PASS, build/handoff_speed/hase_gbx/hase_gbx.lef against build/handoff/hase_gbx/hase_gbx.lef
   bad case source rejected
   bad case port rejected
   bad case corner rejected
   bad footprint rejected

The lines above are the speed grade's; the base grade's twelve lines are
those of hase_gbx checks 20, figure for figure.

``signoff run --release`` ran on both speed-grade configurations in the
same checkout:

.. code-block:: text

   SIGNOFF PASS hase_lane_speed: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hase_gbx_speed: 31 passed; not applicable: antenna, rebuilt, faults

Both pass with the record check among their checks, the partition's in
about 15 minutes and the top's in about 30, each beside the hand-off or CI.
CI ran on a clean clone of ``2dd0433`` with an empty HOME beside the top's
release run: 38 passed, 0 failed in 12.9 minutes.
