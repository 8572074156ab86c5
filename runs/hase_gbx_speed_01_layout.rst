===================================================
hase_gbx speed grade, layout 01: both levels to GDS
===================================================

1 Runs
======

``make speed-layout`` built the speed grade from release 1.3's sources,
the partition first and then the top with the partition's views, 8
threads each: about 55 s for the partition and 2 minutes for the top,
synthesis included. The sources are a copy of the released ones with the
patches of ECO 1 and ECO 3 (build/speed/src), and the constraints read the
grade's periods from constraints/speed/clocks.tcl. The first runs brought
the grade's flow up and failed for the causes below; each fix went into the
next run.

=== =========================================== =================================================
Run Result                                      Cause and fix
=== =========================================== =================================================
1   partition at +128.8 ps, but every stage      The calling make exports its own level's netlist
    read release 1.0's netlist and the base      and constraints, and the layout's make takes an
    grade's constraints                          exported value before its default. The grade's
                                                 layout now names every variable.
2   top stopped before its last repair: "the     Spares placed after routing, as ECO 2 did, found
    reach cannot be met" for a cell in the east  the top's east strip full of port registers and
    strip beside ``u_lane2``                     their buffers, which the grade's repairs had
                                                 grown (1,149 cells there against 975). Detailed
                                                 placement now places and ties the groups, and the
                                                 tree, the repairs and the router work around them.
3   top stopped at placement: the spares over    Before the tree and the repairs, the top's
    3% of the standard-cell area                 standard cells are fewer than at the end. The
                                                 share is judged on the final layout by the spare
                                                 check, and the placement stage only notes it.
4   spare check failed: 18,493 faults in the     The repairs after the tree split every tie net
    partition, groups incomplete, outputs        and gave each load a tie cell of its own. The
    connected, share 4.42%                       spares and their tie nets are now marked as not
                                                 to be touched once they are connected.
5   both levels to GDS, every own check passes;  The grade's setup repair at placement took out
    the top's sign-off failed its port buffer    276 buffers, among them the port buffers of 11
    check on 11 AXI inputs                       AXI inputs (``axi_araddr[2]`` to ``[5]``,
                                                 ``axi_wdata[0]`` and six more), which the base
                                                 grade's repair, with nothing to mend at
                                                 placement, had left. The grade's top setting
                                                 keeps buffers in that repair.
6   both levels to GDS, both sign-offs pass;     The groups were planned on the placed cells, and
    the top's spare check failed its reach:      the repairs after the tree put buffers where no
    ``rebuffer11191`` 33.35 um from a group      cell stood at placement, here in the channel
    (and one more)                               between ``u_lane0`` and ``u_lane1``. A top-up
                                                 stage after detailed routing now adds a group
                                                 beside any cell beyond the reach and routes its
                                                 tie nets: one group of 28 cells at the top, none
                                                 in the partition.
7   both levels to GDS, every check passes       of record
=== =========================================== =================================================

Release 1.4's outline and pins are kept by files generated from its routed
layouts (flow/speed/LEVEL_footprint.def, ``make speed-footprint``), which
the floorplan reads in place of the outline and pins that it would derive.
The floorplan log of each level gives the base grade's figures, and the
memories and partitions stand where they stood, since their places follow
from the core and the settings:

.. code-block:: text

   hase_lane  footprint: 419 pins from flow/speed/hase_lane_footprint.def
              core 101.844 x 67.770 um, die 106.164 x 72.090 um, utilization 52.1 %
   hase_gbx   die 159.894 x 317.520 um, core 2.160 2.160 157.734 315.360, channels 8.166 um
              column 44.226 um wide, utilization 50.1 %, east strip 3.024 um

2 Stages
========

Worst setup at SS and hold at FF over every clock, in ps, from each stage's
report (the router's own extraction):

=============== ============ ============ ============ ============
Stage           lane setup   lane hold    top setup    top hold
=============== ============ ============ ============ ============
place_detail    +152.9       \-           +98.2        \-
cts             +108.7       +15.0        +36.4        +14.8
route_global    +153.3       +14.4        +53.1        +12.9
route_detail    +156.6       +13.5        +83.4        +15.0
final           +156.6       +13.5        +83.4        +15.0
=============== ============ ============ ============ ============

The top of run 5, whose repair at placement took buffers out, ended at
+101.0 ps and +13.3 ps. Keeping the buffers costs it 17.6 ps of setup,
since the setup repair has fewer moves, and leaves 44,944 cells against
44,226.

The routed repair of both modes found nothing to fix at either level
(``eco func: nothing to fix``, ``eco shift: nothing to fix``). No endpoint
of either level lies below +50 ps of setup at SS or +10 ps of hold at FF in
either mode (``make speed-paths``, the baseline's sessions on these
layouts), so the memory write paths that fail on release 1.3 at the grade
close with the rest. Synthesis gave 11,763 cells in the partition, against
11,747 in release 1.3, and met the grade's clocks on its own estimate.

The spares, 18 groups in the partition and 62 at the top, one of them
from the top-up, as the spare check judges them on the final layouts:

.. code-block:: text

   hase_lane  PASS reach: every one of 15069 standard cells lies within 25 um of a complete group;
              the farthest is _12630_ at 24.38 um
              PASS share: 522 cells, 57.47 um2, 2.38% of 2410.26 um2 of standard cells
   hase_gbx   PASS reach: every one of 43236 standard cells lies within 25 um of a complete group;
              the farthest is rebuffer1439 at 24.81 um
              PASS share: 1736 cells, 169.94 um2, 2.76% of 6150.49 um2 of standard cells

3 Own checks
============

Every own check of the grade passed on the layouts of run 7, run one by one
with the grade's paths: the spare check and its bad cases at both levels,
scan shift through every chain, four-state power-on on the final netlists,
flat timing, cell counts, the floorplan, scan, bump and feed-point targets,
memory BIST with every fault class, the AXI reset bench and its bad case,
and the power check with the virus activity at the grade's periods
(``+period_ns=0.7856``, from the grade's design description). The figures:

.. code-block:: text

   flat timing   func SS setup +86.89 ps, func FF hold +13.52 ps, shift SS setup +257.30 ps,
                 shift FF hold +13.52 ps, 0 failing endpoints
   counts        SLVT share hase_lane 0.01 % (2 of 15,591), hase_gbx 3.44 % (1,545 of 44,972),
                 in all 1.45 % (1,553 of 107,336), at most 32 %
   power         standard-cell power virus 152.990 mW, idle 5.951 mW, 3.89% (limit 15%)

The virus's 153.0 mW is the plan's 151.8 mW within 0.8%. Most of the top's
SLVT cells are the 1,528 port buffers that placement puts in. The whole
sign-off of both levels, with ``--record``, passed on the same layouts
(partition 29 checks, top 30), and the figures of record are those of the
clean ``make signoff`` run, hase_gbx signoff 20, which rebuilt these
layouts byte for byte.

The spare plan's figures at the grade's worst setup slack at sign-off,
+165.1 ps in the partition and +82.8 ps at the top, with the data drivers
of each level's worst path there (``make speed-spare-plan``), against
release 1.4's at +75.6 and +61.0 ps (Hase-GBX specification, section
13.6):

================================== =============== ===============
Fix, drivers                       hase_lane       hase_gbx
================================== =============== ===============
Swap, every driver                 17 um (11 um)   7 um (4 um)
Swap, all but full adders          25 um (23 um)   17 um (11 um)
Added gate, every driver           11 um (7 um)    1 um (1 um)
Added gate, all but full adders    24 um (16 um)   3 um (2 um)
================================== =============== ===============

The figure in parentheses is for a wire 1.5 times the Manhattan length. On
the partition's worst path a swap at the farthest group, 25 um away, leaves
+68.0 ps; at the top it is 14.3 ps short, so a fix near the top's worst
path takes a group within a few um, as the nearest group is for most cells.

4 Pictures
==========

doc/images/hase_lane_speed_placed.png and hase_gbx_speed_placed.png show
each level at detailed placement, doc/images/hase_lane_speed_routed.png and
hase_gbx_speed_routed.png the routed levels (``make speed-pictures``).

5 Not run
=========

No ATPG was run. The hold margin of the memory inputs rests on the
register files' typical-only views with their 10% derate.
