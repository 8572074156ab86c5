====================================================================================
hase_gbx signoff 21: all three builds by make signoff, clean checkout (release 1.6)
====================================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit
``596a30d`` with an empty build/ and an empty HOME, with 8 threads for
layout and ``-j 8`` for sign-off. It rebuilt release 1.0 to GDS, applied
ECO 1 and ECO 2 to both levels, ECO 3 to the top and ECO 4 to both levels,
ran the whole sign-off of both ECO 4 configurations and the own checks on
their layouts, built the speed grade and then the compact derivative from
synthesis to GDS at both levels, and ran the whole sign-off of both
configurations of each and the own checks on their layouts. It took
5,880 s (98 minutes), with CI and development runs of the derivative
beside it for its first half hour. The layouts of all three builds came
out byte for byte as in the development runs. The summary of
build/signoff_all (the local change is the recorded runs/signoff.csv):

.. code-block:: text

   commit 596a30d with local changes
   started 2026-12-22 06:44 UTC, 5880 s
   layout_hase_lane       PASS            38 s  build/signoff_all/layout_hase_lane.log
   views_hase_lane        PASS             6 s  build/signoff_all/views_hase_lane.log
   layout_hase_gbx        PASS           101 s  build/signoff_all/layout_hase_gbx.log
   eco_source             PASS             1 s  build/signoff_all/eco_source.log
   eco_hase_lane          PASS            29 s  build/signoff_all/eco_hase_lane.log
   eco_hase_gbx           PASS            55 s  build/signoff_all/eco_hase_gbx.log
   spares_hase_lane       PASS            23 s  build/signoff_all/spares_hase_lane.log
   spares_hase_gbx        PASS            47 s  build/signoff_all/spares_hase_gbx.log
   eco3_source            PASS             1 s  build/signoff_all/eco3_source.log
   eco3_hase_gbx          PASS            81 s  build/signoff_all/eco3_hase_gbx.log
   eco4_hase_lane         PASS            51 s  build/signoff_all/eco4_hase_lane.log
   eco4_hase_gbx          PASS           286 s  build/signoff_all/eco4_hase_gbx.log
   signoff_hase_lane_eco4 SIGNOFF PASS hase_lane_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   464 s  build/signoff_all/signoff_hase_lane_eco4.log
   signoff_hase_gbx_eco4  SIGNOFF PASS hase_gbx_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record  1006 s  build/signoff_all/signoff_hase_gbx_eco4.log
   spares_check_hase_lane PASS             0 s  build/signoff_all/spares_check_hase_lane.log
   spares_check_hase_gbx  PASS             3 s  build/signoff_all/spares_check_hase_gbx.log
   spares_bad_hase_lane   PASS             2 s  build/signoff_all/spares_bad_hase_lane.log
   spares_bad_hase_gbx    PASS             8 s  build/signoff_all/spares_bad_hase_gbx.log
   scan_shift_hase_lane   PASS             1 s  build/signoff_all/scan_shift_hase_lane.log
   scan_shift_hase_gbx    PASS             2 s  build/signoff_all/scan_shift_hase_gbx.log
   four_state             PASS             1 s  build/signoff_all/four_state.log
   four_state_final       PASS             4 s  build/signoff_all/four_state_final.log
   flat_timing            PASS            18 s  build/signoff_all/flat_timing.log
   flat_ir                PASS             2 s  build/signoff_all/flat_ir.log
   power_activity         PASS           122 s  build/signoff_all/power_activity.log
   power_target           OPEN (power_recovery)     1 s  build/signoff_all/power_target.log
   power_breakdown        PASS           123 s  build/signoff_all/power_breakdown.log
   counts                 PASS             2 s  build/signoff_all/counts.log
   targets_hase_lane      PASS             2 s  build/signoff_all/targets_hase_lane.log
   targets_hase_gbx       PASS             4 s  build/signoff_all/targets_hase_gbx.log
   targets_bad_hase_gbx   PASS             1 s  build/signoff_all/targets_bad_hase_gbx.log
   mbist_final            PASS             2 s  build/signoff_all/mbist_final.log
   mbist_final_classes    PASS            10 s  build/signoff_all/mbist_final_classes.log
   eco3_bench_final       PASS             3 s  build/signoff_all/eco3_bench_final.log
   eco3_bench_bad         PASS             3 s  build/signoff_all/eco3_bench_bad.log
   gray_skew              PASS             2 s  build/signoff_all/gray_skew.log
   gray_skew_bad          PASS             0 s  build/signoff_all/gray_skew_bad.log
   eco3_layers            PASS            20 s  build/signoff_all/eco3_layers.log
   eco3_layers_bad        PASS            22 s  build/signoff_all/eco3_layers_bad.log
   speed_source           PASS             0 s  build/signoff_all/speed_source.log
   speed_hase_lane        PASS            30 s  build/signoff_all/speed_hase_lane.log
   speed_hase_gbx         PASS            81 s  build/signoff_all/speed_hase_gbx.log
   signoff_hase_lane_speed SIGNOFF PASS hase_lane_speed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   385 s  build/signoff_all/signoff_hase_lane_speed.log
   signoff_hase_gbx_speed SIGNOFF PASS hase_gbx_speed: 30 passed; not applicable: antenna, rebuilt, faults, record  1099 s  build/signoff_all/signoff_hase_gbx_speed.log
   speed_spares_hase_lane PASS             1 s  build/signoff_all/speed_spares_hase_lane.log
   speed_spares_hase_gbx  PASS             3 s  build/signoff_all/speed_spares_hase_gbx.log
   speed_spares_bad_hase_lane PASS             3 s  build/signoff_all/speed_spares_bad_hase_lane.log
   speed_spares_bad_hase_gbx PASS             8 s  build/signoff_all/speed_spares_bad_hase_gbx.log
   speed_scan_shift_hase_lane PASS             1 s  build/signoff_all/speed_scan_shift_hase_lane.log
   speed_scan_shift_hase_gbx PASS             2 s  build/signoff_all/speed_scan_shift_hase_gbx.log
   speed_four_state_final PASS             5 s  build/signoff_all/speed_four_state_final.log
   speed_flat_timing      PASS            20 s  build/signoff_all/speed_flat_timing.log
   speed_flat_ir          PASS             1 s  build/signoff_all/speed_flat_ir.log
   speed_power_activity   PASS           119 s  build/signoff_all/speed_power_activity.log
   speed_counts           PASS             2 s  build/signoff_all/speed_counts.log
   speed_targets_hase_lane PASS             2 s  build/signoff_all/speed_targets_hase_lane.log
   speed_targets_hase_gbx PASS             5 s  build/signoff_all/speed_targets_hase_gbx.log
   speed_mbist_final      PASS             2 s  build/signoff_all/speed_mbist_final.log
   speed_mbist_final_classes PASS            10 s  build/signoff_all/speed_mbist_final_classes.log
   speed_eco3_bench_final PASS             4 s  build/signoff_all/speed_eco3_bench_final.log
   speed_eco3_bench_bad   PASS             2 s  build/signoff_all/speed_eco3_bench_bad.log
   speed_gray_skew        PASS             2 s  build/signoff_all/speed_gray_skew.log
   compact_source         PASS             1 s  build/signoff_all/compact_source.log
   compact_hase_lane      PASS            63 s  build/signoff_all/compact_hase_lane.log
   compact_hase_gbx       PASS            81 s  build/signoff_all/compact_hase_gbx.log
   signoff_hase_lane_compact SIGNOFF PASS hase_lane_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   397 s  build/signoff_all/signoff_hase_lane_compact.log
   signoff_hase_gbx_compact SIGNOFF PASS hase_gbx_compact: 30 passed; not applicable: antenna, rebuilt, faults, record   857 s  build/signoff_all/signoff_hase_gbx_compact.log
   compact_spares_hase_lane PASS             1 s  build/signoff_all/compact_spares_hase_lane.log
   compact_spares_hase_gbx PASS             2 s  build/signoff_all/compact_spares_hase_gbx.log
   compact_spares_bad_hase_lane PASS             2 s  build/signoff_all/compact_spares_bad_hase_lane.log
   compact_spares_bad_hase_gbx PASS             6 s  build/signoff_all/compact_spares_bad_hase_gbx.log
   compact_scan_shift_hase_lane PASS             1 s  build/signoff_all/compact_scan_shift_hase_lane.log
   compact_scan_shift_hase_gbx PASS             2 s  build/signoff_all/compact_scan_shift_hase_gbx.log
   compact_four_state_final PASS             4 s  build/signoff_all/compact_four_state_final.log
   compact_flat_timing    PASS            16 s  build/signoff_all/compact_flat_timing.log
   compact_flat_ir        PASS             1 s  build/signoff_all/compact_flat_ir.log
   compact_power_activity PASS            86 s  build/signoff_all/compact_power_activity.log
   compact_power_target   PASS             0 s  build/signoff_all/compact_power_target.log
   compact_counts         PASS             1 s  build/signoff_all/compact_counts.log
   compact_targets_hase_lane PASS             2 s  build/signoff_all/compact_targets_hase_lane.log
   compact_targets_hase_gbx PASS             3 s  build/signoff_all/compact_targets_hase_gbx.log
   compact_mbist_final    PASS             2 s  build/signoff_all/compact_mbist_final.log
   compact_mbist_final_classes PASS            11 s  build/signoff_all/compact_mbist_final_classes.log
   compact_eco3_bench_final PASS             3 s  build/signoff_all/compact_eco3_bench_final.log
   compact_eco3_bench_bad PASS             2 s  build/signoff_all/compact_eco3_bench_bad.log
   compact_gray_skew      PASS             2 s  build/signoff_all/compact_gray_skew.log
   signoff: 0 failed, 1 open

The one open item is ECO 4's power target in the base grade
(``power_recovery`` in signoff/pending), unchanged since release 1.4.

2 Figures
=========

From the reports of this run: slack at SS for setup and FF for hold, drop
in percent of 0.7 V, power at TT over the virus window. Check counts are
the checks passed, the record check not among them.

======================= ================== ================== ==================
Figure                  release 1.4        speed grade        compact
======================= ================== ================== ==================
partition die           7,653.4 um2        7,653.4 um2        6,693.8 um2
top die                 50,769.5 um2       50,769.5 um2       44,284.7 um2
partition checks        29                 29                 29
partition setup, SS     +75.7 ps           +165.1 ps          +102.2 ps
partition hold, FF      +8.5 ps            +13.4 ps           +11.6 ps
partition VDD / VSS     0.208 / 0.21086    0.20386 / 0.25929  0.209 / 0.21914
partition power         38.40 mW           42.42 mW           38.64 mW
top checks              30                 30                 30
top setup, SS           +61.0 ps           +82.8 ps           +41.5 ps
top hold, FF            +8.2 ps            +14.6 ps           +11.5 ps
top VDD / VSS           1.1634 / 1.5483    1.3363 / 1.7124    1.8387 / 1.7711
block power             235.69 mW          264.17 mW          239.44 mW
flat setup / hold       +58.45 / +5.32     +86.89 / +13.52    +45.86 / +10.37
flat worst (1.25 x)     1.759 (2.199)      1.972 (2.465)      2.048 (2.560)
virus / idle cells      124.563 / 3.766 mW 152.990 / 5.951 mW 128.090 / 4.651 mW
SLVT share in all       0.26%              1.45%              0.38%
cells in all            104,713            107,336            105,392
Gray spread SS / FF     23.83 / 10.69 ps   19.05 / 7.96 ps    28.21 / 12.12 ps
======================= ================== ================== ==================

The derivative's [frozen] check kept ports and pin order against release
1.4's routed layouts at both levels, and its die-area goals passed
(6,693.8 against 6,700 um2, 44,284.7 against 44,300 um2). Its own checks:

.. code-block:: text

   flat timing passed: 4 of 4 runs clean
   worst flat drop 2.048% (VDD, u_lane0), limit 2.4% (3.0% at 1.25 times the power)
   PASS idle power: 4.651 mW idle, 128.090 mW virus, 3.63% (limit 15%)
   power-target: PASS, 128.090 mW at the virus (at most 132.034 mW)
   PASS SLVT share in all: 0.38 % (401 of 105,392 cells), at most 32 %
   PASS share: 464 cells, 51.09 um2, 2.19% of 2333.85 um2 of standard cells (tap and fill aside)
   PASS share: 1512 cells, 148.02 um2, 2.43% of 6086.26 um2 of standard cells (tap and fill aside)
   PASS reach: every one of 42444 standard cells lies within 25 um of a complete group; the farthest is _35276_ at 24.97 um
   gray-skew: PASS, spread within the bound at SS, FF

3 Hand-off and release
======================

Then, in the same checkout at ``880e6f1`` (the same code, with the
recorded figures) reading the same build folder, ``make handoff`` wrote the
views of all three builds and read them back (hase_gbx checks 22). All
twelve view lines of each build pass (36 in all), the speed grade's
abstracts equal the base grade's in outline and pins, and the derivative's
hold the base grade's pins on the same edges in the same order:

.. code-block:: text

   PASS hase_lane  GDS      102.870 x 65.070 um, 78 cells, 6 fill masters
   PASS hase_lane  Netlist  15366 cells, 4074 scan flops, 154 clock tree buffers
   PASS hase_gbx   GDS      153.144 x 289.170 um, 164 cells, 6 fill masters, hase_lane x4 with 249336 instances as in its own GDS
   PASS hase_gbx   Netlist  43972 cells, 8301 scan flops, 374 clock tree buffers, hase_lane x4 as a module, hase_lane.v beside it
   footprint: PASS, build/handoff_speed/hase_lane/hase_lane.lef against build/handoff/hase_lane/hase_lane.lef
   footprint: PASS, build/handoff_speed/hase_gbx/hase_gbx.lef against build/handoff/hase_gbx/hase_gbx.lef
   pin order: PASS, build/handoff_compact/hase_lane/hase_lane.lef against build/handoff/hase_lane/hase_lane.lef
   pin order: PASS, build/handoff_compact/hase_gbx/hase_gbx.lef against build/handoff/hase_gbx/hase_gbx.lef
   bad case source rejected
   bad case port rejected
   bad case corner rejected
   bad footprint rejected
   bad pin order rejected

``signoff run --release`` ran on both compact configurations in the same
checkout:

.. code-block:: text

   SIGNOFF PASS hase_lane_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hase_gbx_compact: 31 passed; not applicable: antenna, rebuilt, faults

Both pass with the record check among their checks, the partition's beside
the hand-off.

CI ran on a clean clone of ``596a30d`` with an empty HOME beside the first
steps of this run: 45 passed, 0 failed in 12.7 minutes.
