==================================================================================
hase_gbx signoff 22: all four builds by make signoff, clean checkout (release 1.7)
==================================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit
``022f77a`` with an empty build/ and an empty HOME, with 8 threads for
layout and ``-j 7`` for each sign-off run. It rebuilt release 1.0 to GDS,
applied ECO 1 and ECO 2 to both levels, ECO 3 to the top and ECO 4 to both
levels, and then ran two streams side by side: the whole sign-off of both
ECO 4 configurations and the own checks on their layouts followed by the
low-power release, and the speed grade followed by the compact derivative,
each from synthesis to GDS at both levels with the whole sign-off of both
configurations and the own checks on their layouts. It took 7,868 s (131
minutes), with CI and a development sign-off of the low-power top beside
it for its first 40 minutes. Release 1.4's layouts came out byte for byte
as those built at the start of the session with the sizing stage before
its put-back fix, and the low-power release's as in its development runs.
The summary of build/signoff_all (the local change is the recorded
runs/signoff.csv):

.. code-block:: text

   commit 022f77a with local changes
   started 2026-12-22 16:49 UTC, 7868 s
   layout_hase_lane       PASS            39 s  build/signoff_all/layout_hase_lane.log
   views_hase_lane        PASS             7 s  build/signoff_all/views_hase_lane.log
   layout_hase_gbx        PASS           108 s  build/signoff_all/layout_hase_gbx.log
   eco_source             PASS             0 s  build/signoff_all/eco_source.log
   eco_hase_lane          PASS            33 s  build/signoff_all/eco_hase_lane.log
   eco_hase_gbx           PASS            67 s  build/signoff_all/eco_hase_gbx.log
   spares_hase_lane       PASS            24 s  build/signoff_all/spares_hase_lane.log
   spares_hase_gbx        PASS            63 s  build/signoff_all/spares_hase_gbx.log
   eco3_source            PASS             0 s  build/signoff_all/eco3_source.log
   eco3_hase_gbx          PASS            78 s  build/signoff_all/eco3_hase_gbx.log
   eco4_hase_lane         PASS            86 s  build/signoff_all/eco4_hase_lane.log
   eco4_hase_gbx          PASS           530 s  build/signoff_all/eco4_hase_gbx.log
   signoff_hase_lane_eco4 SIGNOFF PASS hase_lane_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   953 s  build/signoff_all/signoff_hase_lane_eco4.log
   signoff_hase_gbx_eco4  SIGNOFF PASS hase_gbx_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record  1790 s  build/signoff_all/signoff_hase_gbx_eco4.log
   spares_check_hase_lane PASS             2 s  build/signoff_all/spares_check_hase_lane.log
   spares_check_hase_gbx  PASS             3 s  build/signoff_all/spares_check_hase_gbx.log
   spares_bad_hase_lane   PASS             5 s  build/signoff_all/spares_bad_hase_lane.log
   spares_bad_hase_gbx    PASS            12 s  build/signoff_all/spares_bad_hase_gbx.log
   scan_shift_hase_lane   PASS             2 s  build/signoff_all/scan_shift_hase_lane.log
   scan_shift_hase_gbx    PASS             4 s  build/signoff_all/scan_shift_hase_gbx.log
   four_state             PASS             1 s  build/signoff_all/four_state.log
   four_state_final       PASS             8 s  build/signoff_all/four_state_final.log
   flat_timing            PASS            32 s  build/signoff_all/flat_timing.log
   flat_ir                PASS             2 s  build/signoff_all/flat_ir.log
   power_activity         PASS           181 s  build/signoff_all/power_activity.log
   power_target           OPEN (power_recovery)     0 s  build/signoff_all/power_target.log
   power_breakdown        PASS           265 s  build/signoff_all/power_breakdown.log
   counts                 PASS             3 s  build/signoff_all/counts.log
   targets_hase_lane      PASS             3 s  build/signoff_all/targets_hase_lane.log
   targets_hase_gbx       PASS             8 s  build/signoff_all/targets_hase_gbx.log
   targets_bad_hase_gbx   PASS             1 s  build/signoff_all/targets_bad_hase_gbx.log
   mbist_final            PASS             4 s  build/signoff_all/mbist_final.log
   mbist_final_classes    PASS            17 s  build/signoff_all/mbist_final_classes.log
   eco3_bench_final       PASS             8 s  build/signoff_all/eco3_bench_final.log
   eco3_bench_bad         PASS             5 s  build/signoff_all/eco3_bench_bad.log
   gray_skew              PASS             3 s  build/signoff_all/gray_skew.log
   gray_skew_bad          PASS             1 s  build/signoff_all/gray_skew_bad.log
   eco3_layers            PASS            32 s  build/signoff_all/eco3_layers.log
   eco3_layers_bad        PASS            35 s  build/signoff_all/eco3_layers_bad.log
   lp_source              PASS             1 s  build/signoff_all/lp_source.log
   lp_bench               PASS            78 s  build/signoff_all/lp_bench.log
   lp_bench_bad           PASS           478 s  build/signoff_all/lp_bench_bad.log
   lp_hase_lane           PASS           102 s  build/signoff_all/lp_hase_lane.log
   lp_hase_gbx            PASS           329 s  build/signoff_all/lp_hase_gbx.log
   signoff_hase_lane_lp   SIGNOFF PASS hase_lane_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   598 s  build/signoff_all/signoff_hase_lane_lp.log
   signoff_hase_gbx_lp    SIGNOFF PASS hase_gbx_lp: 30 passed; not applicable: antenna, rebuilt, faults, record  1594 s  build/signoff_all/signoff_hase_gbx_lp.log
   lp_spares_hase_lane    PASS             2 s  build/signoff_all/lp_spares_hase_lane.log
   lp_spares_hase_gbx     PASS             4 s  build/signoff_all/lp_spares_hase_gbx.log
   lp_spares_bad_hase_lane PASS             4 s  build/signoff_all/lp_spares_bad_hase_lane.log
   lp_spares_bad_hase_gbx PASS            11 s  build/signoff_all/lp_spares_bad_hase_gbx.log
   lp_scan_shift_hase_lane PASS             1 s  build/signoff_all/lp_scan_shift_hase_lane.log
   lp_scan_shift_hase_gbx PASS             4 s  build/signoff_all/lp_scan_shift_hase_gbx.log
   lp_four_state_final    PASS             8 s  build/signoff_all/lp_four_state_final.log
   lp_flat_timing         PASS            24 s  build/signoff_all/lp_flat_timing.log
   lp_flat_ir             PASS             2 s  build/signoff_all/lp_flat_ir.log
   lp_power_activity      PASS           150 s  build/signoff_all/lp_power_activity.log
   lp_power_target        PASS             0 s  build/signoff_all/lp_power_target.log
   lp_power_breakdown     PASS            20 s  build/signoff_all/lp_power_breakdown.log
   lp_counts              PASS             2 s  build/signoff_all/lp_counts.log
   lp_targets_hase_lane   PASS             3 s  build/signoff_all/lp_targets_hase_lane.log
   lp_targets_hase_gbx    PASS             6 s  build/signoff_all/lp_targets_hase_gbx.log
   lp_mbist_final         PASS             3 s  build/signoff_all/lp_mbist_final.log
   lp_mbist_final_classes PASS            16 s  build/signoff_all/lp_mbist_final_classes.log
   lp_eco3_bench_final    PASS             6 s  build/signoff_all/lp_eco3_bench_final.log
   lp_eco3_bench_bad      PASS             4 s  build/signoff_all/lp_eco3_bench_bad.log
   lp_gray_skew           PASS             3 s  build/signoff_all/lp_gray_skew.log
   speed_source           PASS             1 s  build/signoff_all/speed_source.log
   speed_hase_lane        PASS           114 s  build/signoff_all/speed_hase_lane.log
   speed_hase_gbx         PASS           267 s  build/signoff_all/speed_hase_gbx.log
   signoff_hase_lane_speed SIGNOFF PASS hase_lane_speed: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   842 s  build/signoff_all/signoff_hase_lane_speed.log
   signoff_hase_gbx_speed SIGNOFF PASS hase_gbx_speed: 30 passed; not applicable: antenna, rebuilt, faults, record  1719 s  build/signoff_all/signoff_hase_gbx_speed.log
   speed_spares_hase_lane PASS             2 s  build/signoff_all/speed_spares_hase_lane.log
   speed_spares_hase_gbx  PASS             4 s  build/signoff_all/speed_spares_hase_gbx.log
   speed_spares_bad_hase_lane PASS             5 s  build/signoff_all/speed_spares_bad_hase_lane.log
   speed_spares_bad_hase_gbx PASS            11 s  build/signoff_all/speed_spares_bad_hase_gbx.log
   speed_scan_shift_hase_lane PASS             2 s  build/signoff_all/speed_scan_shift_hase_lane.log
   speed_scan_shift_hase_gbx PASS             4 s  build/signoff_all/speed_scan_shift_hase_gbx.log
   speed_four_state_final PASS             8 s  build/signoff_all/speed_four_state_final.log
   speed_flat_timing      PASS            26 s  build/signoff_all/speed_flat_timing.log
   speed_flat_ir          PASS             2 s  build/signoff_all/speed_flat_ir.log
   speed_power_activity   PASS           238 s  build/signoff_all/speed_power_activity.log
   speed_counts           PASS             3 s  build/signoff_all/speed_counts.log
   speed_targets_hase_lane PASS             3 s  build/signoff_all/speed_targets_hase_lane.log
   speed_targets_hase_gbx PASS             6 s  build/signoff_all/speed_targets_hase_gbx.log
   speed_mbist_final      PASS             4 s  build/signoff_all/speed_mbist_final.log
   speed_mbist_final_classes PASS            19 s  build/signoff_all/speed_mbist_final_classes.log
   speed_eco3_bench_final PASS             6 s  build/signoff_all/speed_eco3_bench_final.log
   speed_eco3_bench_bad   PASS             3 s  build/signoff_all/speed_eco3_bench_bad.log
   speed_gray_skew        PASS             3 s  build/signoff_all/speed_gray_skew.log
   compact_source         PASS             1 s  build/signoff_all/compact_source.log
   compact_hase_lane      PASS            90 s  build/signoff_all/compact_hase_lane.log
   compact_hase_gbx       PASS           108 s  build/signoff_all/compact_hase_gbx.log
   signoff_hase_lane_compact SIGNOFF PASS hase_lane_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   618 s  build/signoff_all/signoff_hase_lane_compact.log
   signoff_hase_gbx_compact SIGNOFF PASS hase_gbx_compact: 30 passed; not applicable: antenna, rebuilt, faults, record  1470 s  build/signoff_all/signoff_hase_gbx_compact.log
   compact_spares_hase_lane PASS             2 s  build/signoff_all/compact_spares_hase_lane.log
   compact_spares_hase_gbx PASS             4 s  build/signoff_all/compact_spares_hase_gbx.log
   compact_spares_bad_hase_lane PASS             4 s  build/signoff_all/compact_spares_bad_hase_lane.log
   compact_spares_bad_hase_gbx PASS            12 s  build/signoff_all/compact_spares_bad_hase_gbx.log
   compact_scan_shift_hase_lane PASS             1 s  build/signoff_all/compact_scan_shift_hase_lane.log
   compact_scan_shift_hase_gbx PASS             4 s  build/signoff_all/compact_scan_shift_hase_gbx.log
   compact_four_state_final PASS             7 s  build/signoff_all/compact_four_state_final.log
   compact_flat_timing    PASS            25 s  build/signoff_all/compact_flat_timing.log
   compact_flat_ir        PASS             2 s  build/signoff_all/compact_flat_ir.log
   compact_power_activity PASS           215 s  build/signoff_all/compact_power_activity.log
   compact_power_target   PASS             1 s  build/signoff_all/compact_power_target.log
   compact_counts         PASS             1 s  build/signoff_all/compact_counts.log
   compact_targets_hase_lane PASS             3 s  build/signoff_all/compact_targets_hase_lane.log
   compact_targets_hase_gbx PASS             8 s  build/signoff_all/compact_targets_hase_gbx.log
   compact_mbist_final    PASS             5 s  build/signoff_all/compact_mbist_final.log
   compact_mbist_final_classes PASS            22 s  build/signoff_all/compact_mbist_final_classes.log
   compact_eco3_bench_final PASS             7 s  build/signoff_all/compact_eco3_bench_final.log
   compact_eco3_bench_bad PASS             3 s  build/signoff_all/compact_eco3_bench_bad.log
   compact_gray_skew      PASS             3 s  build/signoff_all/compact_gray_skew.log
   signoff: 0 failed, 1 open

The one open item is ECO 4's power target in the base grade
(``power_recovery`` in signoff/pending), unchanged since release 1.4. The
low-power release meets the same target (``lp_power_target``).

2 Figures
=========

From the reports of this run: slack at SS for setup and FF for hold, drop
in percent of 0.7 V, power at TT over the virus window. Check counts are
the checks passed, the record check not among them. Releases 1.4 to 1.6
gave the figures of hase_gbx signoff 21.

======================= ==================== ====================
Figure                  release 1.4          low-power release
======================= ==================== ====================
partition die           7,653.4 um2          7,124.5 um2
top die                 50,769.5 um2         50,769.5 um2
partition checks        29                   29
partition setup, SS     +75.7 ps             +86.1 ps
partition hold, FF      +8.5 ps              +3.9 ps (shift)
partition VDD / VSS     0.208 / 0.211%       0.167 / 0.210%
partition power         38.40 mW             36.17 mW
top checks              30                   30
top setup, SS           +61.0 ps             +72.9 ps
top hold, FF            +8.2 ps              +6.7 ps
top VDD / VSS           1.163 / 1.548%       1.357 / 1.324%
block power             235.69 mW            224.71 mW
flat setup / hold       +58.45 / +5.32 ps    +62.90 / +3.95 ps
flat worst (1.25 x)     1.759 (2.199)%       1.533 (1.917)%
virus / idle cells      124.563 / 3.766 mW   113.400 / 3.641 mW
SLVT share in all       0.26%                0.38%
cells in all            104,713              92,671
Gray spread SS / FF     23.83 / 10.69 ps     3.66 / 1.56 ps
======================= ==================== ====================

The release's [frozen] check kept release 1.4's ports and pin order at
both levels and its pins and outline at the top. Its own checks:

.. code-block:: text

   flat timing passed: 4 of 4 runs clean
   worst flat drop 1.533% (VSS, u_lane1), limit 2.4% (3.0% at 1.25 times the power)
   PASS idle power: 3.641 mW idle, 113.400 mW virus, 3.21% (limit 15%)
   power-target: PASS, 113.400 mW at the virus (at most 118.800 mW)
   PASS SLVT share in all: 0.38 % (349 of 92,671 cells), at most 32 %
   PASS share: 435 cells, 47.90 um2, 2.44% of 1965.25 um2 of standard cells (tap and fill aside)
   PASS share: 1652 cells, 161.72 um2, 2.90% of 5583.35 um2 of standard cells (tap and fill aside)
   PASS reach: every one of 38247 standard cells lies within 25 um of a complete group; the farthest is u_pad_scheduler.pad_q[3]$_DFF_P_ at 24.84 um
   gray-skew: PASS, spread within the bound at SS, FF

The partition's hold of +3.9 ps is in the shift mode at FF; in the
functional mode it keeps +8.7 ps. The flat hold of +3.95 ps is a chip
input into the top's input registers; the top's paths into the partitions
keep at least +34.07 ps at FF.

3 Hand-off and release
======================

Then, in the same checkout at ``022f77a`` with the recorded figures,
reading the same build folder, ``make handoff`` wrote the views of all
four builds and read them back (hase_gbx checks 23), and ``make
handoff-bad`` and ``make handoff-footprint-bad`` rejected their cases. All
twelve view lines of each build pass (48 in all). The speed grade's
abstracts and the low-power release's top abstract equal the base grade's
in outline and pins, and the compact derivative's abstracts and the
low-power release's partition abstract hold the base grade's pins on the
same edges in the same order. The release's lines:

.. code-block:: text

   PASS hase_lane  GDS      102.276 x 69.660 um, 82 cells, 6 fill masters
   PASS hase_lane  Netlist  13200 cells, 3298 scan flops, 196 clock tree buffers
   PASS hase_gbx   GDS      159.894 x 317.520 um, 120 cells, 6 fill masters, hase_lane x4 with 260303 instances as in its own GDS
   PASS hase_gbx   Netlist  39915 cells, 8306 scan flops, 530 clock tree buffers, hase_lane x4 as a module, hase_lane.v beside it
   footprint: PASS, build/handoff_lp/hase_gbx/hase_gbx.lef against build/handoff/hase_gbx/hase_gbx.lef
   pin order: PASS, build/handoff_lp/hase_lane/hase_lane.lef against build/handoff/hase_lane/hase_lane.lef
   bad case source rejected
   bad case port rejected
   bad case corner rejected
   bad footprint rejected
   bad pin order rejected

``signoff run --release`` ran on both low-power configurations in the same
checkout:

.. code-block:: text

   SIGNOFF PASS hase_lane_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hase_gbx_lp: 31 passed; not applicable: antenna, rebuilt, faults

Both pass with the record check among their checks.

CI ran on a clean clone of ``204b5a5`` (the code of ``022f77a`` with the
recorded figures) with an empty HOME beside the hand-off and the top's
release run: 50 passed, 0 failed in 19.7 minutes.
