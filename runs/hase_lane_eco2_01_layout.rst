=========================================
hase_lane ECO 2, layout 01: spare cells
=========================================

1 Run
=====

The partition's spare stage took its routed database of ECO 1 (``make
eco-final LEVEL=hase_lane``) through ``make spare-final LEVEL=hase_lane``
with 8 threads, in the clean checkout of hase_gbx signoff 17 (commit
``f8513fa``). The figures below are those of that run; the development run
at commit ``daa7ac1`` and the two earlier clean runs gave the same figures.

The free-site query laid the 20 um lattice from the core's lower left
corner (2.16, 2.16). 18 of its spots hold standard cells and 15 were kept,
the other three holding no cell that the rest do not. Each of the 15 groups
was placed where a box of 5 x 5 um (or, in a strip, 3 x 10 or 2 x 16 um) has
1.5 times its area free. After them, four cells lay more than 25 um from
every complete group, at (103.76, 8.50), (50.98, 19.31), (31.64, 55.48) and
(90.99, 20.93); each got a further group at the free sites nearest it. 12
groups lie more than 2 um from their spot, the farthest 16.55 um (group 6,
from (2.16, 42.16) to (8.56, 32.01), beside the west interleaver memory),
which the stage's report lists one by one (reports/s0_sites.rpt).

=============================== ==========
Spare stage                     Count
=============================== ==========
groups                          19
spares a group                  24
tie cells a group               5
cells added                     551
tie nets (at most 16 inputs)    95
cells removed, moved, resized   0, 0, 0
router markers                  0
nets without wire               0
fill cells put back             71,749
=============================== ==========

The spares take 60.67 um2, 2.52% of 2,407.19 um2 of standard cells. The
partition's abstract is byte for byte ECO 1's, so the top's released
database still fits it; its timing views were written again, one corner a
session.

2 Before and after
==================

Release 1.1 is ECO 1's layout as signed off in hase_gbx signoff 16; ECO 2
is the whole sign-off run of signoff/hase_lane_eco2.toml in hase_gbx
signoff 17. Flow figures are the stage's own timer with its extraction.

======================================= ============== ==============
Figure                                  Release 1.1    ECO 2
======================================= ============== ==============
setup, func SS, flow (ps)               +114.2         +114.1
hold, FF, flow (ps)                     +12.3          +12.3
setup, func SS, sign-off (ps)           +121.3         +121.3
hold, FF, sign-off (ps)                 +11.88         +11.88
static IR drop, VDD / VSS               0.208% /       0.209% /
                                        0.243%         0.243%
power at the virus window, TT           39.316 mW      39.319 mW
scan chains (host 0, 1, line 0, 1)      1,724, 1,732,  unchanged
                                        296, 290
timed endpoints, sign-off               17,690         17,690
cells (standard, without tap and fill)  15,137         15,688
wire length, sign-off                   111,905 um     112,458 um
======================================= ============== ==============

Every change is within a fraction of a picosecond and of a percent. The
sign-off drop is 0.20886% on VDD and 0.24286% on VSS (the release 1.1
figures are recorded to three places). Power rises by 3 uW, the spares'
leakage and the pin load of the tie nets, and the wire length by 0.5%,
the tie nets. The spare flip-flops have no clock, so the timed endpoints
are the same, and they are on no chain, so the chain lengths are those of
release 1.1.

3 Nets routed again
===================

The router laid the 95 tie nets and laid again the wires of 37 released
nets whose tracks the tie nets took, 3 of them clock leaf nets; their
connections are unchanged. The sign-off goal on nets_rerouted is therefore
132. The first development sign-off run had a goal of 95, the tie nets
alone, and failed it with 132; the goal was then set from the router's
count, with the reason in the configuration. Hold at FF is the same to
0.01 ps, and the [frozen] clock_tree item, which compares the tree's
cells and connections, passes.

4 Spare check
=============

``make spare-check LEVEL=hase_lane`` on the final layout:

.. code-block:: text

   PASS mix: 19 groups of 24 spares, INVx1 x4, AO32x1 x2, AND2x2 x1, ...
   PASS ties: 1501 inputs tied low by their own group, at most 16 a tie cell; no output, released net or clock net is connected
   PASS places: no spare inside a partition (0), a region of the floorplan or the keep-out of 156 clock drivers
   PASS reach: every one of 15137 standard cells lies within 25 um of a complete group; the farthest is _13844_ at 24.35 um
   PASS share: 551 cells, 60.67 um2, 2.52% of 2407.19 um2 of standard cells (tap and fill aside)
   NOTE flip-flops: 38 spare flip-flops, nearest clock driver at median 5.0 um, farthest 29.5 um

Its bad layouts fail as they must: with group 3 removed, ``FAIL reach:
_12321_ is 26.59 um from its nearest complete group (and 798 more)``, and
with ``spare_g0_INVx1_0/A`` taken off its tie net, ``FAIL ties: the input
spare_g0_INVx1_0/A is open``.
