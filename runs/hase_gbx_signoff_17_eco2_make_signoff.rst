========================================================================
hase_gbx signoff 17: ECO 2 (spare cells) by make signoff, clean checkout
========================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit
``f8513fa`` with an empty build/ and an empty HOME, with 8 threads for
layout and ``-j 8`` for sign-off. It rebuilt release 1.0 to GDS (the
partition with its views, then the top), applied the ECO 1 patches to a
copy of the released sources, ran ECO 1 and then ECO 2 on the partition and
on the top, ran the whole sign-off of both ECO 2 configurations with
``--record``, and then the project's own checks on the ECO 2 layouts. It
took 3,011 s (50.2 minutes). The summary of build/signoff_all:

.. code-block:: text

   commit f8513fa
   started 2026-12-21 14:10 UTC, 3011 s
   layout_hase_lane       PASS            50 s  build/signoff_all/layout_hase_lane.log
   views_hase_lane        PASS             7 s  build/signoff_all/views_hase_lane.log
   layout_hase_gbx        PASS           111 s  build/signoff_all/layout_hase_gbx.log
   eco_source             PASS             1 s  build/signoff_all/eco_source.log
   eco_hase_lane          PASS            33 s  build/signoff_all/eco_hase_lane.log
   eco_hase_gbx           PASS            57 s  build/signoff_all/eco_hase_gbx.log
   spares_hase_lane       PASS            20 s  build/signoff_all/spares_hase_lane.log
   spares_hase_gbx        PASS            62 s  build/signoff_all/spares_hase_gbx.log
   signoff_hase_lane_eco2 SIGNOFF PASS hase_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   607 s  build/signoff_all/signoff_hase_lane_eco2.log
   signoff_hase_gbx_eco2  SIGNOFF PASS hase_gbx_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record  1822 s  build/signoff_all/signoff_hase_gbx_eco2.log
   spares_check_hase_lane PASS             1 s  build/signoff_all/spares_check_hase_lane.log
   spares_check_hase_gbx  PASS             4 s  build/signoff_all/spares_check_hase_gbx.log
   spares_bad_hase_lane   PASS             3 s  build/signoff_all/spares_bad_hase_lane.log
   spares_bad_hase_gbx    PASS            13 s  build/signoff_all/spares_bad_hase_gbx.log
   scan_shift_hase_lane   PASS             1 s  build/signoff_all/scan_shift_hase_lane.log
   scan_shift_hase_gbx    PASS             4 s  build/signoff_all/scan_shift_hase_gbx.log
   four_state             PASS             1 s  build/signoff_all/four_state.log
   four_state_final       PASS             9 s  build/signoff_all/four_state_final.log
   flat_timing            PASS            29 s  build/signoff_all/flat_timing.log
   flat_ir                PASS             1 s  build/signoff_all/flat_ir.log
   power_activity         PASS           149 s  build/signoff_all/power_activity.log
   counts                 PASS             1 s  build/signoff_all/counts.log
   targets_hase_lane      PASS             2 s  build/signoff_all/targets_hase_lane.log
   targets_hase_gbx       PASS             6 s  build/signoff_all/targets_hase_gbx.log
   targets_bad_hase_gbx   PASS             1 s  build/signoff_all/targets_bad_hase_gbx.log
   mbist_final            PASS             2 s  build/signoff_all/mbist_final.log
   mbist_final_classes    PASS            14 s  build/signoff_all/mbist_final_classes.log
   signoff: 0 failed, 0 open

Both sign-off runs ended in SIGNOFF PASS, the [frozen] checks and the goals
on the ECO's size included. ``record`` was renewed and is not applicable in
a recording run; the figures it wrote equal those already in
runs/signoff.csv, so the checkout stayed clean.

Two earlier clean runs of the same kind did not stand as the record:

- At commit ``6cdf8af`` both sign-off runs passed, but the scan shift and
  the floorplan check's scan coverage failed at both levels (4 failed): they
  counted the 38 and 63 spare flip-flops, which by the plan join no chain,
  as scan flops missing from the chains. The checks now take the spare
  flip-flops by their name prefix as outside every chain, and fail if one
  is on a chain (commits ``46f2377`` and ``778796c``); told that chained
  flip-flops are spares, both fail, as seen once on these layouts.
- At commit ``778796c`` every step passed in 3,265 s, but the four-state
  power-on ran on the RTL alone, which has no spares. ``make
  four-state-final`` now runs it on the final netlists as well (commits
  ``e86d889`` and ``755e6a1``), and this run is the first with it.

The layouts of all three runs and of the development run give the same
figures.

2 Figures
=========

The table gives the figures of release 1.1 (hase_gbx signoff 16) and of
this run. Drop is in percent of 0.7 V, power at TT over the virus window.
Check counts are the checks passed, the record check not among them.

======================= ================== ==================
Figure                  release 1.1        ECO 2 (run 17)
======================= ================== ==================
partition checks        29                 29
partition setup, SS     +121.3 ps          +121.3 ps
partition hold, FF      +11.9 ps           +11.9 ps
partition VDD / VSS     0.208 / 0.243      0.209 / 0.243
partition power         39.32 mW           39.32 mW
top checks              30                 30
top setup, SS           +110.9 ps          +110.5 ps
top hold, FF            +13.1 ps           +13.1 ps
top VDD / VSS           1.259 / 1.586      1.259 / 1.586
block power             243.10 mW          243.13 mW
flat setup / hold       +107.8 / +12.4 ps  +107.5 / +12.4 ps
flat worst (1.25 x)     1.829 (2.286)      1.829 (2.286)
idle / virus cells      4.81 / 132.0 mW    4.81 / 132.0 mW
cells in all            103,361            107,329
SLVT share in all       0.59%              0.57%
======================= ================== ==================

Each difference is explained in the layout records of the ECO (hase_lane
ECO 2, layout 01; hase_gbx ECO 2, layout 01); none is beyond a fraction of
a picosecond or of a percent.

The goals on cells added, removed and moved were set from the free-site
query before the run. The nets_rerouted goals, 132 in the partition and 353
at the top, are the counts measured by the ECO stage. The first goals were
the tie nets alone (95 and 315), and a development sign-off of the partition
failed on its goal, because the router also lays again released nets beside
the tie nets (37 in the partition, 38 at the top). Both goals were then
raised to the measured counts. The ECO's size against its goals:

================ ===================== =====================
Figure           partition (goal)      top (goal)
================ ===================== =====================
cells added      551 (at most 551)     1,764 (at most 1,764)
cells removed    0 (at most 0)         0 (at most 0)
cells moved      0 (at most 0)         0 (at most 0)
nets rerouted    132 (at most 132)     353 (at most 353)
================ ===================== =====================

The frozen, goal, equivalence and levels items of the top's run (the
partition's are the same items with its own counts: 551 cells, 132 nets,
203 outputs, 4,044 registers):

.. code-block:: text

   hase_gbx_eco2 frozen ports: 0 changes
   hase_gbx_eco2 frozen netlist: 0 changes
   hase_gbx_eco2 frozen clock_tree: 0 changes
   hase_gbx_eco2 frozen logic: 0 changes
   hase_gbx_eco2 frozen placement: 0 changes
   hase_gbx_eco2 frozen pins: 0 changes
   hase_gbx_eco2 frozen pin_order: 0 changes
   hase_gbx_eco2 frozen outline: 0 changes
   hase_gbx_eco2 frozen listed: 0 frozen.except names that match no change
   hase_gbx_eco2 goals bench_host_words_per_frame/min: 340 (at least 340)
   hase_gbx_eco2 goals bench_host_words_per_frame/max: 340 (at most 340)
   hase_gbx_eco2 goals die_area_um2: 50770 (at most 50770)
   hase_gbx_eco2 goals cells_added: 1764 (at most 1764)
   hase_gbx_eco2 goals cells_removed: 0 (at most 0)
   hase_gbx_eco2 goals cells_moved: 0 (at most 0)
   hase_gbx_eco2 goals nets_rerouted: 353 (at most 353)
   hase_gbx_eco2 equiv ports: the same port bits as the synthesised netlist
   hase_gbx_eco2 equiv outputs: 810 of 810 outputs proved equal to the synthesised netlist
   hase_gbx_eco2 equiv registers: 8257 of 8257 registers' next states proved equal to the synthesised netlist
   hase_gbx_eco2 equiv clocks: 8253 of 8253 registers' clocks and edges proved equal to the synthesised netlist
   hase_gbx_eco2 equiv resets: 8253 of 8253 registers' resets and sets proved equal to the synthesised netlist
   hase_gbx_eco2 equiv macros: 2576 of 2576 macro inputs proved equal to the synthesised netlist
   hase_gbx_eco2 levels hase_lane: build/eco2/hase_lane/signoff/report.json says PASS

The own checks on the same layouts:

.. code-block:: text

   PASS hase_lane chain members: 4080 scan flops in the netlist, 4042 in 4 chains, 0 not found, 0 repeated, 0 outside every chain, 38 spare flip-flops, 0 of them on a chain
   PASS hase_gbx chain members: 8310 scan flops in the netlist, 8247 in 4 chains, 0 not found, 0 repeated, 0 outside every chain, 63 spare flip-flops, 0 of them on a chain
   SCAN SHIFT PASS: 20 chains, 4 copies of hase_lane from their netlist included (1,724 / 1,732 / 296 / 290 a partition, 3,607 / 3,608 / 828 / 204 top)
   four-state: PASS on the final netlists build/eco2/hase_lane/results/10_final.v build/eco2/hase_gbx/results/10_final.v (four-state: port running 4288 host cycles after the enable, STATUS 00000033)
   four-state bad netlist: spare_g0_SDFHx1_0/QN drives u_lane0.ctl_host_flush
   ERROR: tests/cases/four_state_tb.sv:126: u_lane0.ctl_host_flush is X at 13.560 ns
   flat timing passed: 4 of 4 runs clean (func SS setup 107.49, FF hold 12.35; shift SS setup 313.07, FF hold 12.35, ps)
   worst flat drop 1.829% (VSS, u_lane1), limit 2.4% (3.0% at 1.25 times the power)
   PASS idle power: 4.807 mW idle, 132.034 mW virus, 3.64% (limit 15%)
   PASS SLVT share in all: 0.57 % (607 of 107,329 cells), at most 32 %
   PASS scan spares: 63 spare flip-flops, 0 of them on a chain
   PASS partition feed file: 925 points of signoff/hase_lane_eco2.toml against 925 of build/hase_gbx/results/partition_sources.toml
   mbist-final: PASS, 40 memories clean in 3 BIST runs, BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000 read through AXI
   mbist-final-classes: PASS, stuck bits, joined rows, aliased rows, rise and fall caught in all 3 runs in both memories
   spares: PASS on build/eco2/hase_lane/results/10_final.def (farthest cell 24.35 um, 2.52%)
   spares: PASS on build/eco2/hase_gbx/results/10_final.def (farthest cell 24.62 um, 2.79%)
   spare check: PASS, both bad layouts fail (each level)

3 Hand-off and release
======================

In the same checkout, ``make handoff`` then wrote the views of both ECO 2
levels in 106 s and read them back. Eleven of its twelve view lines pass.
The top's ``func`` SDC reads back with the one timer warning on the AXI
reset that releases 1.0 and 1.1 also gave (open item ``handoff_sdc``),
since the constraints are frozen. The netlists and SPEF now hold the spares.

.. code-block:: text

   PASS hase_lane  GDS      106.164 x 72.090 um, 112 cells, 6 fill masters
   PASS hase_lane  LEF      106.164 x 72.090 um, 419 pins (E M4:193 M6:4; W M4:194 M6:28), supply VDD VSS on M6, blockages LVTN LVTP M1 M2 M3 M4 M5 M6...
   PASS hase_lane  Liberty  SS 0.63 V 840 arcs, TT 0.7 V 840 arcs, FF 0.77 V 840 arcs
   PASS hase_lane  Netlist  15695 cells, 4080 scan flops, 154 clock tree buffers
   PASS hase_lane  SPEF     15902 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   PASS hase_lane  SDC      func shift, standard commands only, read back at SS TT FF (6 sessions) without a warning, slack as with the project's cons...
   PASS hase_gbx   GDS      159.894 x 317.520 um, 203 cells, 6 fill masters, hase_lane x4 with 281118 instances as in its own GDS
   PASS hase_gbx   LEF      159.894 x 317.520 um, 1691 pins (E M4:1 M6:769; S M5:151; W M4:768 M6:2), supply VDD VSS on M9, blockages LVTN LVTP M1 M2 ...
   PASS hase_gbx   Liberty  SS 0.63 V 3323 arcs, TT 0.7 V 3323 arcs, FF 0.77 V 3323 arcs, hase_lane views as the top's layout read them
   PASS hase_gbx   Netlist  44593 cells, 8310 scan flops, 527 clock tree buffers, hase_lane x4 as a module, hase_lane.v beside it
   PASS hase_gbx   SPEF     45754 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   FAIL hase_gbx   SDC      build/handoff/work/hase_gbx/check_func_ss/check.log: warning: [WARNING STA-3441] build/handoff/hase_gbx/hase_gbx_func.sdc ...

``signoff run --release`` on the same layouts gave SIGNOFF PASS for
``hase_lane_eco2`` (29 checks and the record check, in 641 s) and for
``hase_gbx_eco2`` (30 checks and the record check, in 1,779 s), with the
levels check on the partition's release run. The partition's run notes
that the except pattern ``spare_*`` allows 551 changes in the [frozen]
netlist item and 38 in each of the logic and clock_tree items, the spare
flip-flops, and that its RTL check rests 7 of 13,345 compare points on
20,000 random cycles rather than a proof.

4 Not checked
=============

The sign-off of the release 1.0 and 1.1 configurations was not run again,
since their layouts are rebuilt unchanged (``make signoff-eco1`` runs 1.1's).
Mutants and coverage are those of the shipped ECO 1 RTL, which ECO 2 leaves
as it is. No test patterns were generated, so the spare flip-flops' place
outside the chains is not shown to cost no fault coverage. Every figure
through a memory rests on its typical-only view and the specification's
stated power, and is an estimate.
