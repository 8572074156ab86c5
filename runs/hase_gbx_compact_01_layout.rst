==========================================================
hase_gbx compact derivative, layout 01: both levels to GDS
==========================================================

1 Runs
======

``make compact-layout`` built the compact derivative from release 1.3's
sources at the base clocks, the partition first and then the top with the
partition's views, 8 threads each: about 3 minutes for the partition and 2
for the top, synthesis included. The sources are a copy of the released
ones with the patches of ECO 1 and ECO 3 (build/compact/src), with the
constraints of both levels. Both levels start at 60% utilization, and the
pins keep release 1.4's order on each edge. The runs below each decided
something; each fix went into the next run.

=== ============================================ ================================================
Run Result                                       Cause and fix
=== ============================================ ================================================
1   partition to GDS; the top stopped at its     The legalizer after global routing had pulled a
    spare top-up: "the reach cannot be met" for  group's flip-flop 24 um from the rest of its
    a cell at (148.04, 24.98) um in the east     group (``spare_g4_SDFHx1_0``, from 27.0 to
    strip beside ``u_lane3``                     48.6 um), and the full strip had no site for
                                                 a new group. The derivative's groups are FIRM
                                                 from detailed placement on.
2   both levels to GDS; partition sign-off       The strip of 3.024 um was 68% full (64% in
    passes; the top's fails its clocks check:    release 1.4), and the legalizer took the leaf
    slew 131.69 ps at TT (limit 60) and port     clock buffer ``clkbuf_leaf_9__09840_`` of 13
    skew 101.2 ps (limit 42.3) on 13 line-port   port registers to x = 30.7 um, 118 um west and
    registers; 132.124 mW at the virus, over     past the partition. The power bar needs
    132.034 mW                                   recovery after routing.
3   ECO 4's sizing stage on both levels: the     The partition went from +269.2 to +87.8 ps of
    partition sized; the top stopped in the      setup with 561 buffers taken out. At the top
    stage's buffer put-back, on a connection     the stage's put-back of a removed buffer met a
    to a pin that no longer existed              pin that a later removal had destroyed. Only
                                                 the partition is sized, which the power bar
                                                 allows.
4   trial: 6 sites of clock-cell padding at the  The buffer stayed far away and 69 port
    top in place of 13                           registers failed the port skew. Not taken.
5   east strip 3.240 um, padding 13: clocks      The strip is back at 64% and no leaf buffer
    pass; 128.091 mW at the virus; the top's     leaves it. The BIST fail path from ``u_lane0``
    setup +12.6 ps at sign-off                   crosses about 250 um of the west column, and
                                                 the partition's sizing made its output later.
                                                 The top's repairs after detailed routing and in
                                                 the ECO stage keep 40 ps.
6   both levels to GDS, every check passes       of record
=== ============================================ ================================================

The first routed layouts (run 2) gave the IR figures before closure, which
left the grid as it was:

.. code-block:: text

   hase_lane  drop/VDD 0.21029 % (at most 0.4), drop/VSS 0.20286 %
   hase_gbx   drop/VDD 1.8761 % (at most 2), 13.1 mV at u_lane0 (95.229, 254.645)
              drop/VSS 1.8079 % (at most 2), 12.7 mV at u_lane2 (95.229, 107.829)

The floorplan logs of run 6:

.. code-block:: text

   hase_lane  core 98.550 x 60.750 um, die 102.870 x 65.070 um, utilization 60.0 %
              pin order: 222 pins on the west edge, 197 pins on the east edge
   hase_gbx   die 153.144 x 289.170 um, core 2.160 2.160 150.984 287.010, channels 8.082 um
              column 40.554 um wide, utilization 60.0 %, east strip 3.240 um
              pin order: 770 pins on the west edge, 770 on the east edge, 151 on the south edge

2 Stages
========

Worst setup at SS and hold at FF over every clock, in ps, from each stage's
report (the router's own extraction), run 6. The partition's final row
follows its sizing stage.

=============== ============ ============ ============ ============
Stage           lane setup   lane hold    top setup    top hold
=============== ============ ============ ============ ============
place_detail    +218.8       \-           +188.6       \-
cts             +213.2       +14.8        +116.6       +15.0
route_global    +265.6       +14.5        -71.3        +14.4
route_detail    +269.2       +13.6        +44.5        +14.5
final           +88.0        +10.4        +44.5        +14.5
=============== ============ ============ ============ ============

The partition's sizing stage:

.. code-block:: text

   ==== r1_size
                                    before      after
   setup SS (ps)                    +269.2      +87.8
   hold FF (ps)                      +13.6       +9.8
   clock buffers resized                            5
   other cells resized                           2466
   buffers taken out                              561
   router markers                                   0
   eco func: hold 7.7 ps at FF
   eco func: 368 cells new or resized, 734 nets routed again

The top's global routing left one endpoint at -71.3 ps, the BIST fail path,
which detailed routing and its repair brought to +44.5 ps; the ECO stage
then found nothing to fix in either mode.

3 Checks
========

Run 6 was signed off at both levels (the partition 29 checks, the top 30,
the record check aside) and passed every own check of the derivative: the
spare check and its bad cases, the floorplan, scan, bump and feed-point
targets, cell counts, the Gray pointer's skew, scan shift through every
chain, flat timing, four-state power-on on the final netlists, memory BIST,
the AXI reset bench, the power activity check and the power target. The
hand-off of both levels passed its twelve view lines, and each abstract has
release 1.4's pins on the same edges in the same order. The figures of
record are those of hase_gbx signoff 21, the clean ``make signoff`` run
that rebuilt these layouts.

Not run on these layouts: no regional density bar (design review R92) and
no ATPG.

4 Pictures
==========

The layouts of run 6, in doc/images: hase_lane_compact_placed.png and
hase_gbx_compact_placed.png after detailed placement,
hase_lane_compact_routed.png and hase_gbx_compact_routed.png routed,
hase_lane_compact_congestion.png and hase_gbx_compact_congestion.png the
global router's usage (blue empty, red full, white over; the memories and
partitions read as full because they block the lower layers), and the drop
maps of its sign-off runs, hase_lane_ir_vdd_compact.png,
hase_lane_ir_vss_compact.png, hase_gbx_ir_vdd_compact.png,
hase_gbx_ir_vss_compact.png, flat_ir_vdd_compact.png and
flat_ir_vss_compact.png. No drop fix was made, so there are no maps
before one; the maps of run 2 differed from these by at most 0.04 points.
