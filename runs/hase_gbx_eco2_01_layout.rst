========================================
hase_gbx ECO 2, layout 01: spare cells
========================================

1 Run
=====

The top's spare stage took its routed database of ECO 1 and the partition's
views and GDS of ECO 2 (hase_lane ECO 2, layout 01) through ``make
spare-final LEVEL=hase_gbx`` with 8 threads, in the clean checkout of
hase_gbx signoff 17 (commit ``f8513fa``). The development run at commit
``daa7ac1`` and the two earlier clean runs gave the same figures.

The query laid the 20 um lattice from the core's corner (2.16, 2.16), with
the four partitions, the twelve deskew memories and the pad scheduler's
region taken out of the free sites. 58 spots hold standard cells of the top
and 57 were kept. Six cells then lay more than 25 um from every complete
group, and each got a further group at the free sites nearest it. 33 groups
lie more than 2 um from their spot, the farthest 21.57 um. 17 of them are
spots over a partition, whose group went to the nearest channel, to the
strip along the east edge or to the west column; the others are spots on a
memory or in rows with no room (reports/s0_sites.rpt lists each).

=============================== ==========
Spare stage                     Count
=============================== ==========
groups                          63
spares a group                  23
tie cells a group               5
cells added                     1,764
tie nets (at most 16 inputs)    315
cells removed, moved, resized   0, 0, 0
router markers                  0
nets without wire               0
=============================== ==========

The spares take 172.69 um2, 2.79% of 6,180.29 um2 of the top's own standard
cells. None lies inside a partition, the pad scheduler's region or a clock
driver's keep-out (spare check, below).

2 Before and after
==================

Release 1.1 is ECO 1's layout as signed off in hase_gbx signoff 16; ECO 2
is the whole sign-off run of signoff/hase_gbx_eco2.toml and the project's
own checks in hase_gbx signoff 17.

======================================= ============== ==============
Figure                                  Release 1.1    ECO 2
======================================= ============== ==============
setup, func SS, flow (ps)               +107.8         +107.5
hold, FF, flow (ps)                     +13.8          +13.8
setup, func SS, sign-off (ps)           +110.88        +110.53
hold, FF, sign-off (ps)                 +13.05         +13.06
flat timing, setup SS / hold FF (ps)    +107.8 / +12.4 +107.49 / +12.35
static IR drop, VDD / VSS               1.259% /       1.259% /
                                        1.586%         1.586%
flat static IR drop (at 1.25 x)         1.829%         1.829%
                                        (2.286%)       (2.286%)
power at the virus window, TT           243.104 mW     243.127 mW
standard cells, virus / idle            132.0 /        132.034 /
                                        4.81 mW        4.807 mW
scan chains 16 to 19                    3,607, 3,608,  unchanged
                                        828, 204
timed endpoints, sign-off               38,221         38,221
cells of the top                        42,813         44,577
wire length, sign-off                   283,336 um     284,692 um
======================================= ============== ==============

Every change is within a fraction of a picosecond and of a percent. The
top's worst setup path (``u_mbist_ctrl.select_q`` to a deskew memory's
inputs) lost 0.35 ps at sign-off and the stage's own timer lost 0.3 ps on
``clk_host``. Its nets and cells are released and unchanged; the loss was
not traced to one net, and is of the size of the extra coupling of a tie
wire or of a neighbour that the router laid again. Power rises by 23 uW,
the spares' leakage in the top and the four partitions, and the wire
length by 0.5%, the tie nets.

3 Nets routed again
===================

The router laid the 315 tie nets and laid again 38 released nets, none of
them a clock net, so the sign-off goal on nets_rerouted is 353. The
[frozen] items ports, netlist, clock_tree, logic, placement, pins,
pin_order and outline pass with the spares excepted by ``spare_*``.

4 Spare check
=============

``make spare-check LEVEL=hase_gbx`` on the final layout:

.. code-block:: text

   PASS mix: 63 groups of 23 spares, INVx1 x4, AO32x1 x2, AND2x2 x1, ...
   PASS ties: 4599 inputs tied low by their own group, at most 16 a tie cell; no output, released net or clock net is connected
   PASS places: no spare inside a partition (4), a region of the floorplan or the keep-out of 535 clock drivers
   PASS reach: every one of 42813 standard cells lies within 25 um of a complete group; the farthest is _44305_ at 24.62 um
   PASS share: 1764 cells, 172.69 um2, 2.79% of 6180.29 um2 of standard cells (tap and fill aside)
   NOTE flip-flops: 63 spare flip-flops, nearest clock driver at median 3.4 um, farthest 43.8 um

Its two bad layouts fail as they must (``make spare-check-bad
LEVEL=hase_gbx``): with group 24 removed, ``FAIL reach: _30023_ is 26.35 um
from its nearest complete group (and 1969 more)``, and with
``spare_g0_INVx1_0/A`` taken off its tie net, ``FAIL ties: the input
spare_g0_INVx1_0/A is open``.
