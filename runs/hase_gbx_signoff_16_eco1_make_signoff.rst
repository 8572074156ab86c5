================================================================
hase_gbx signoff 16: ECO 1 by make signoff from a clean checkout
================================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit ``6a3f9a9``
with an empty build/ and an empty HOME, with 8 threads for layout and
``-j 8`` for sign-off. It rebuilt release 1.0 to GDS (the partition with
its views, then the top), applied the ECO patches to a copy of the released
sources, ran the ECO on the partition and then on the top, ran the whole
sign-off of both ECO configurations with ``--record``, and then the
project's own checks on the ECO layouts. It took 3,548 s (59.1 minutes).
The summary of build/signoff_all:

.. code-block:: text

   commit 6a3f9a9
   started 2026-12-21 07:49 UTC, 3548 s
   layout_hase_lane       PASS            53 s  layout_hase_lane.log
   views_hase_lane        PASS             8 s  views_hase_lane.log
   layout_hase_gbx        PASS           141 s  layout_hase_gbx.log
   eco_source             PASS             1 s  eco_source.log
   eco_hase_lane          PASS            53 s  eco_hase_lane.log
   eco_hase_gbx           PASS            80 s  eco_hase_gbx.log
   signoff_hase_lane_eco1 SIGNOFF PASS hase_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   829 s  signoff_hase_lane_eco1.log
   signoff_hase_gbx_eco1  SIGNOFF PASS hase_gbx_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record  1961 s  signoff_hase_gbx_eco1.log
   scan_shift_hase_lane   PASS             2 s  scan_shift_hase_lane.log
   scan_shift_hase_gbx    PASS             5 s  scan_shift_hase_gbx.log
   four_state             PASS             1 s  four_state.log
   flat_timing            PASS            41 s  flat_timing.log
   flat_ir                PASS             3 s  flat_ir.log
   power_activity         PASS           323 s  power_activity.log
   counts                 PASS             4 s  counts.log
   targets_hase_lane      PASS             4 s  targets_hase_lane.log
   targets_hase_gbx       PASS            11 s  targets_hase_gbx.log
   targets_bad_hase_gbx   PASS             1 s  targets_bad_hase_gbx.log
   mbist_final            PASS             5 s  mbist_final.log
   mbist_final_classes    PASS            22 s  mbist_final_classes.log
   signoff: 0 failed, 0 open

Both sign-off runs ended in SIGNOFF PASS, the [frozen] checks and the goals
on the ECO's size included. ``record`` was renewed and is not applicable in
a recording run. The rebuilt layouts of release 1.0 and of the ECO are
byte for byte the DEF files of the development runs, so the ECO's list of
removed cells in the sign-off settings matched without a change.

2 Figures
=========

The table gives the figures of release 1.0 (hase_gbx signoff 15) and of
this run. Drop is in percent of 0.7 V, power at TT over the virus window.

======================= ================== ==================
Figure                  release 1.0        ECO 1 (run 16)
======================= ================== ==================
partition setup, SS     +133.8 ps          +121.3 ps
partition hold, FF      +11.9 ps           +11.9 ps
partition VDD / VSS     0.208 / 0.243      0.208 / 0.243
partition power         39.29 mW           39.32 mW
top setup, SS           +111.9 ps          +110.9 ps
top hold, FF            +13.1 ps           +13.1 ps
top VDD / VSS           1.259 / 1.585      1.259 / 1.586
block power             242.99 mW          243.10 mW
flat worst (1.25 x)     1.828 (2.285)      1.829 (2.286)
======================= ================== ==================

The partition's setup margin is 12.5 ps smaller because a new inverter of
the start condition loads the output of ``u_lane_bist.select_q[1]``, which
starts the partition's worst path (hase_lane ECO 1, layout 01). The ECO's
size against its goals:

================ ===================== =====================
Figure           partition (goal)      top (goal)
================ ===================== =====================
cells added      240 (at most 269)     141 (at most 160)
cells removed    106 (at most 106)     79 (at most 79)
cells moved      0 (at most 0)         0 (at most 0)
nets rerouted    456 (at most 519)     284 (at most 337)
================ ===================== =====================

The frozen, goal, equivalence and levels items of the two runs:

.. code-block:: text

   hase_lane_eco1 frozen ports: 0 changes
   hase_lane_eco1 frozen pins: 0 changes
   hase_lane_eco1 frozen pin_order: 0 changes
   hase_lane_eco1 frozen outline: 0 changes
   hase_lane_eco1 frozen placement: 0 changes
   hase_lane_eco1 frozen listed: 0 frozen.except names that match no change
   hase_lane_eco1 goals die_area_um2: 7653.4 (at most 7654)
   hase_lane_eco1 goals cells_added: 240 (at most 269)
   hase_lane_eco1 goals cells_removed: 106 (at most 106)
   hase_lane_eco1 goals cells_moved: 0 (at most 0)
   hase_lane_eco1 goals nets_rerouted: 456 (at most 519)
   hase_lane_eco1 equiv ports: the same port bits as the synthesised netlist
   hase_lane_eco1 equiv outputs: 203 of 203 outputs proved equal to the synthesised netlist
   hase_lane_eco1 equiv registers: 4044 of 4044 registers' next states proved equal to the synthesised netlist
   hase_lane_eco1 equiv clocks: 4042 of 4042 registers' clocks and edges proved equal to the synthesised netlist
   hase_lane_eco1 equiv resets: 4042 of 4042 registers' resets and sets proved equal to the synthesised netlist
   hase_lane_eco1 equiv macros: 1014 of 1014 macro inputs proved equal to the synthesised netlist
   hase_gbx_eco1 frozen ports: 0 changes
   hase_gbx_eco1 frozen pins: 0 changes
   hase_gbx_eco1 frozen pin_order: 0 changes
   hase_gbx_eco1 frozen outline: 0 changes
   hase_gbx_eco1 frozen placement: 0 changes
   hase_gbx_eco1 frozen listed: 0 frozen.except names that match no change
   hase_gbx_eco1 goals bench_host_words_per_frame/min: 340 (at least 340)
   hase_gbx_eco1 goals bench_host_words_per_frame/max: 340 (at most 340)
   hase_gbx_eco1 goals die_area_um2: 50770 (at most 50770)
   hase_gbx_eco1 goals cells_added: 141 (at most 160)
   hase_gbx_eco1 goals cells_removed: 79 (at most 79)
   hase_gbx_eco1 goals cells_moved: 0 (at most 0)
   hase_gbx_eco1 goals nets_rerouted: 284 (at most 337)
   hase_gbx_eco1 equiv ports: the same port bits as the synthesised netlist
   hase_gbx_eco1 equiv outputs: 810 of 810 outputs proved equal to the synthesised netlist
   hase_gbx_eco1 equiv registers: 8257 of 8257 registers' next states proved equal to the synthesised netlist
   hase_gbx_eco1 equiv clocks: 8253 of 8253 registers' clocks and edges proved equal to the synthesised netlist
   hase_gbx_eco1 equiv resets: 8253 of 8253 registers' resets and sets proved equal to the synthesised netlist
   hase_gbx_eco1 equiv macros: 2576 of 2576 macro inputs proved equal to the synthesised netlist
   hase_gbx_eco1 levels hase_lane: build/eco1/hase_lane/signoff/report.json says PASS

The own checks on the same layouts:

.. code-block:: text

   SCAN SHIFT PASS: 20 chains, 4 copies of hase_lane from their netlist included (1,724 / 1,732 / 296 / 290 a partition, 3,607 / 3,608 / 828 / 204 top)
   flat timing passed: 4 of 4 runs clean (func SS setup 107.82, FF hold 12.35; shift SS setup 313.10, FF hold 12.35, ps)
   worst flat drop 1.829% (VSS, u_lane1), limit 2.4% (3.0% at 1.25 times the power)
   PASS idle power: 4.806 mW idle, 132.008 mW virus, 3.64% (limit 15%)
   PASS SLVT share in all: 0.59 % (607 of 103,361 cells), at most 32 %
   PASS partition feed file: 925 points of signoff/hase_lane_eco1.toml against 925 of build/hase_gbx/results/partition_sources.toml
   mbist-final: PASS, 40 memories clean in 3 BIST runs, BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000 read through AXI
   mbist-final-classes: PASS, stuck bits, joined rows, aliased rows, rise and fall caught in all 3 runs in both memories

3 Hand-off and release
======================

In the same checkout, ``make handoff`` then wrote the views of both ECO
levels in 91 s and read them back. Eleven of its twelve view lines pass.
The top's ``func`` SDC reads back with the one timer warning on the AXI
reset that release 1.0 also gave (open item ``handoff_sdc``), since the
constraints are frozen.

.. code-block:: text

   PASS hase_lane  GDS      106.164 x 72.090 um, 111 cells, 6 fill masters
   PASS hase_lane  LEF      106.164 x 72.090 um, 419 pins (E M4:193 M6:4; W M4:194 M6:28), supply VDD VSS on M6, blockages LVTN LVTP M1 M2 M3 M4 M5 M6...
   PASS hase_lane  Liberty  SS 0.63 V 840 arcs, TT 0.7 V 840 arcs, FF 0.77 V 840 arcs
   PASS hase_lane  Netlist  15144 cells, 4042 scan flops, 154 clock tree buffers
   PASS hase_lane  SPEF     15807 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   PASS hase_lane  SDC      func shift, standard commands only, read back at SS TT FF (6 sessions) without a warning, slack as with the project's cons...
   PASS hase_gbx   GDS      159.894 x 317.520 um, 202 cells, 6 fill masters, hase_lane x4 with 279982 instances as in its own GDS
   PASS hase_gbx   LEF      159.894 x 317.520 um, 1691 pins (E M4:1 M6:769; S M5:151; W M4:768 M6:2), supply VDD VSS on M9, blockages LVTN LVTP M1 M2 ...
   PASS hase_gbx   Liberty  SS 0.63 V 3323 arcs, TT 0.7 V 3323 arcs, FF 0.77 V 3323 arcs, hase_lane views as the top's layout read them
   PASS hase_gbx   Netlist  42829 cells, 8247 scan flops, 527 clock tree buffers, hase_lane x4 as a module, hase_lane.v beside it
   PASS hase_gbx   SPEF     45439 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   FAIL hase_gbx   SDC      build/handoff/work/hase_gbx/check_func_ss/check.log: warning: [WARNING STA-3441] build/handoff/hase_gbx/hase_gbx_func.sdc ...

``signoff run --release`` on the same layouts gave SIGNOFF PASS for
``hase_lane_eco1`` (30 checks, ``record`` among them, in 786 s) and
for ``hase_gbx_eco1`` (31 checks, in 1,804 s), with the levels check on
the partition's ECO run.

4 Not checked
=============

The sign-off of the release 1.0 configurations was not run again, since
their layouts are rebuilt unchanged. Mutants and coverage are those of the
shipped ECO RTL. Every figure through a memory rests on its typical-only
view and the specification's stated power, and is an estimate.
