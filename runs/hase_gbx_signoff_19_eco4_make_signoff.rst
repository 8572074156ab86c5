===========================================================================
hase_gbx signoff 19: ECO 4 (power recovery) by make signoff, clean checkout
===========================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit
``1fc54ab`` with an empty build/ and an empty HOME, with 8 threads for
layout and ``-j 8`` for sign-off. It rebuilt release 1.0 to GDS, applied
ECO 1 and ECO 2 to both levels, ECO 3 to the top and ECO 4 to both levels,
ran the whole sign-off of both ECO 4 configurations with ``--record``, and
then the project's own checks on those layouts. It took 4,031 s (67.2
minutes), with CI running beside it for its first 16 minutes. The summary
of build/signoff_all:

.. code-block:: text

   commit 1fc54ab with local changes
   started 2026-12-21 21:46 UTC, 4031 s
   layout_hase_lane       PASS            48 s  build/signoff_all/layout_hase_lane.log
   views_hase_lane        PASS             8 s  build/signoff_all/views_hase_lane.log
   layout_hase_gbx        PASS           127 s  build/signoff_all/layout_hase_gbx.log
   eco_source             PASS             1 s  build/signoff_all/eco_source.log
   eco_hase_lane          PASS            38 s  build/signoff_all/eco_hase_lane.log
   eco_hase_gbx           PASS            70 s  build/signoff_all/eco_hase_gbx.log
   spares_hase_lane       PASS            26 s  build/signoff_all/spares_hase_lane.log
   spares_hase_gbx        PASS            67 s  build/signoff_all/spares_hase_gbx.log
   eco3_source            PASS             0 s  build/signoff_all/eco3_source.log
   eco3_hase_gbx          PASS           128 s  build/signoff_all/eco3_hase_gbx.log
   eco4_hase_lane         PASS            82 s  build/signoff_all/eco4_hase_lane.log
   eco4_hase_gbx          PASS           493 s  build/signoff_all/eco4_hase_gbx.log
   signoff_hase_lane_eco4 SIGNOFF PASS hase_lane_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   619 s  build/signoff_all/signoff_hase_lane_eco4.log
   signoff_hase_gbx_eco4  SIGNOFF PASS hase_gbx_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record  1588 s  build/signoff_all/signoff_hase_gbx_eco4.log
   spares_check_hase_lane PASS             2 s  build/signoff_all/spares_check_hase_lane.log
   spares_check_hase_gbx  PASS             5 s  build/signoff_all/spares_check_hase_gbx.log
   spares_bad_hase_lane   PASS             6 s  build/signoff_all/spares_bad_hase_lane.log
   spares_bad_hase_gbx    PASS            17 s  build/signoff_all/spares_bad_hase_gbx.log
   scan_shift_hase_lane   PASS             1 s  build/signoff_all/scan_shift_hase_lane.log
   scan_shift_hase_gbx    PASS             5 s  build/signoff_all/scan_shift_hase_gbx.log
   four_state             PASS             1 s  build/signoff_all/four_state.log
   four_state_final       PASS             9 s  build/signoff_all/four_state_final.log
   flat_timing            PASS            39 s  build/signoff_all/flat_timing.log
   flat_ir                PASS             2 s  build/signoff_all/flat_ir.log
   power_activity         PASS           219 s  build/signoff_all/power_activity.log
   power_target           OPEN (power_recovery)     0 s  build/signoff_all/power_target.log
   power_breakdown        PASS           304 s  build/signoff_all/power_breakdown.log
   counts                 PASS             3 s  build/signoff_all/counts.log
   targets_hase_lane      PASS             3 s  build/signoff_all/targets_hase_lane.log
   targets_hase_gbx       PASS             9 s  build/signoff_all/targets_hase_gbx.log
   targets_bad_hase_gbx   PASS             1 s  build/signoff_all/targets_bad_hase_gbx.log
   mbist_final            PASS             4 s  build/signoff_all/mbist_final.log
   mbist_final_classes    PASS            20 s  build/signoff_all/mbist_final_classes.log
   eco3_bench_final       PASS             6 s  build/signoff_all/eco3_bench_final.log
   eco3_bench_bad         PASS             5 s  build/signoff_all/eco3_bench_bad.log
   eco3_layers            PASS            38 s  build/signoff_all/eco3_layers.log
   eco3_layers_bad        PASS            37 s  build/signoff_all/eco3_layers_bad.log
   signoff: 0 failed, 1 open

Both sign-off runs ended in SIGNOFF PASS, the [frozen] checks and the goals
included. ``record`` is not applicable in a recording run; the summary's
"with local changes" is the recording itself, the 32 figures of both ECO 4
configurations added to runs/signoff.csv and committed afterwards
(``9752036``). The one open step is the power target of ECO 4, on the
pending list as ``power_recovery``. The ECO 4 stages gave the same reports
and the same DEF files, byte for byte, as the development runs before this
one in the working checkout.

2 Figures
=========

The table gives the figures of release 1.3 (hase_gbx signoff 18) and of
this run. Drop is in percent of 0.7 V, power at TT over the virus window.
Check counts are the checks passed, the record check not among them.

======================= ================== ==================
Figure                  release 1.3        ECO 4 (run 19)
======================= ================== ==================
partition checks        29                 29
partition setup, SS     +121.27 ps         +75.69 ps
partition hold, FF      +11.88 ps          +8.45 ps
partition VDD / VSS     0.20886 / 0.24286  0.208 / 0.21086
partition power         39.319 mW          38.398 mW
top checks              30                 30
top setup, SS           +110.53 ps         +61.01 ps
top hold, FF            +13.06 ps          +8.17 ps
top VDD / VSS           1.2593 / 1.586     1.1634 / 1.5483
block power             243.127 mW         235.69 mW
flat setup / hold       +107.49 / +12.35   +58.45 / +5.32
flat worst (1.25 x)     1.829 (2.286)      1.759 (2.199)
virus / idle cells      132.034 / 4.807 mW 124.563 / 3.766 mW
top mutants, all /      27/30, 19/20       27/30, 19/20
control
timed endpoints, top    38,216             38,216
cells in all            107,329            104,713
======================= ================== ==================

The goals were set from the ECO 4 stage's own counts on release 1.3's
layouts and the power check of the stage's layouts (Hase-GBX
specification, section 13.6). The rerouted-nets goal allows 1.4 times the
stage's nets, because sign-off counted about one neighbour laid again for
every three changed nets on two trials; no goal was changed after this run.

.. code-block:: text

   hase_lane goals cells_removed 480 (at most 480)
   hase_lane goals cells_resized 1749 (at most 1749)
   hase_lane goals nets_rerouted 3806 (at most 3943)
   hase_lane goals power_mw 38.398 (at most 38.45)
   hase_lane goals setup_slack_ns 0.075686 (at least 0.0423)
   hase_lane note clock_tree: frozen.except allows 6 changes
   hase_lane note placement: frozen.except allows 480 changes
   hase_gbx goals cells_removed 696 (at most 696)
   hase_gbx goals cells_resized 9188 (at most 9188)
   hase_gbx goals nets_rerouted 14058 (at most 18469)
   hase_gbx goals power_mw 235.69 (at most 235.8)
   hase_gbx goals setup_slack_ns 0.061012 (at least 0.0423)
   hase_gbx note clock_tree: frozen.except allows 61 changes
   hase_gbx note placement: frozen.except allows 696 changes

Every other frozen item, ports, logic, pins, pin order and outline, has no
change at either level. The own checks on the same layouts:

.. code-block:: text

   SCAN SHIFT PASS: 20 chains, 4 copies of hase_lane from their netlist included
   four-state: PASS on the final netlists build/eco4/hase_lane/results/10_final.v build/eco4/hase_gbx/results/10_final.v
   flat timing passed: 4 of 4 runs clean
   worst flat drop 1.759% (VSS, u_lane1), limit 2.4% (3.0% at 1.25 times the power)
   PASS idle power: 3.766 mW idle, 124.563 mW virus, 3.02% (limit 15%)
   power-target: FAIL, 124.563 mW at the virus (at most 118.8 mW)
   PASS SLVT share in all: 0.26 % (268 of 104,713 cells), at most 32 %
   PASS share: 551 cells, 60.67 um2, 2.61% of 2321.34 um2 of standard cells (tap and fill aside)
   PASS share: 1764 cells, 172.69 um2, 2.95% of 5854.28 um2 of standard cells (tap and fill aside)
   mbist-final: PASS, 40 memories clean in 3 BIST runs, BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000 read through AXI
   mbist-final-classes: PASS, stuck bits, joined rows, aliased rows, rise and fall caught in all 3 runs in both memories
   eco3-bench-final: PASS, +test=resets on build/eco4/hase_lane/results/10_final.v and build/eco4/hase_gbx/results/10_final.v

3 Hand-off and release
======================

In the same checkout, ``make handoff`` then wrote the views of both levels
of ECO 4 in about 3 minutes and read them back. Eleven of the twelve view
lines pass. The partition's ``func`` constraints, read back at FF, give
the worst setup slack of ``clk_host`` 0.03 ps below the project's own
session, and the judge compares to 0.01 ps:

.. code-block:: text

   PASS hase_lane  GDS      106.164 x 72.090 um, 82 cells, 6 fill masters
   PASS hase_lane  LEF      106.164 x 72.090 um, 419 pins (E M4:193 M6:4; W M4:194 M6:28), supply VDD VSS on M6, blockages LVTN LVTP M1 M2 M3 M4 M5 M6 RV
   PASS hase_lane  Liberty  SS 0.63 V 840 arcs, TT 0.7 V 840 arcs, FF 0.77 V 840 arcs
   PASS hase_lane  Netlist  15215 cells, 4080 scan flops, 154 clock tree buffers
   PASS hase_lane  SPEF     15422 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   FAIL hase_lane  SDC      build/handoff/work/hase_lane/check_func_ff: slack.rpt differs, read back: slack setup clk_host 479.61 0.00 0 7457 (and 1 more
   PASS hase_gbx   GDS      159.894 x 317.520 um, 135 cells, 6 fill masters, hase_lane x4 with 283487 instances as in its own GDS
   PASS hase_gbx   LEF      159.894 x 317.520 um, 1691 pins (E M4:1 M6:769; S M5:151; W M4:768 M6:2), supply VDD VSS on M9, blockages LVTN LVTP M1 M2 M3 
   PASS hase_gbx   Liberty  SS 0.63 V 3313 arcs, TT 0.7 V 3313 arcs, FF 0.77 V 3313 arcs, hase_lane views as the top's layout read them
   PASS hase_gbx   Netlist  43897 cells, 8310 scan flops, 527 clock tree buffers, hase_lane x4 as a module, hase_lane.v beside it
   PASS hase_gbx   SPEF     45058 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   PASS hase_gbx   SDC      func shift, standard commands only, read back at SS TT FF (6 sessions) without a warning, slack as with the project's constra

   hase_lane SDC: build/handoff/work/hase_lane/check_func_ff: slack.rpt differs, read back: slack setup clk_host 479.61 0.00 0 7457
   hase_lane SDC: build/handoff/work/hase_lane/check_func_ff: slack.rpt differs, project: slack setup clk_host 479.64 0.00 0 7457

The reference comes from the session that writes the constraints, with
all three corners loaded. The project's own constraints in a session with
FF alone, as sign-off times each corner, give 479.61 ps too (the session
run by hand with ``HANDOFF_CORNERS=FF``), so the reference carries the
several-corner session's mixing of clock latency, which the resized clock
buffers of ECO 4 brought to 0.03 ps. Every other figure of every view
agrees, the top's constraints included. It stays open as ``handoff_sdc`` in
signoff/pending. A reference taken one corner a session with the
project's constraints, tried by hand on all twelve pairs of level, mode and
corner, picks another reference register at each corner and differs from
the read-back on more lines, so the fix needs the written constraints' one
reference register in sessions of one corner each, which is not made yet.
Since commit ``9ab7a41`` the hand-off writes one file a mode and corner,
each in a session of that corner alone, and all twelve lines pass on this
checkout's layouts (hase_gbx checks 20).

Then ``signoff run --release`` ran on both ECO 4 configurations in the
same checkout, at ``9752036``, which holds the recorded figures: both end in
SIGNOFF PASS, ``hase_lane_eco4`` with 30 checks (29 and the record) in
about 16 minutes and ``hase_gbx_eco4`` with 31 (30 and the record) in about
28 minutes, the two beside each other and beside the hand-off.

.. code-block:: text

   SIGNOFF PASS hase_lane_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hase_gbx_eco4: 31 passed; not applicable: antenna, rebuilt, faults
