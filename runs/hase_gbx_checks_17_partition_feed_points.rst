==============================================
hase_gbx checks 17: partition feed points
==============================================

1 Run
=====

The floorplan check of the top now compares the partition's feed points
with the grid. It was run on the release 1.0 layouts (``make final`` at
commit ``716d2db``) with ``make check-floorplan LEVEL=hase_gbx``, and its
bad case with ``make check-floorplan-bad LEVEL=hase_gbx``. The check reads
the feed points of the partition's sign-off settings, the partition's M6
supply pins from its DEF, the top's M7 straps over each of the four
instances, and the file that the top's grid stage writes.

2 Result
========

Every item passed on the released layouts, in about 3 s. The table gives
the figures of each item.

======================= =======================================================
Item                    Result
======================= =======================================================
partition feed pin      475 VDD and 450 VSS points, none off its net's M6 pins
partition feed strap    925 points in each instance, none off an M7 strap of
                        its net, worst offset 0.000 um
partition feed coverage 475 VDD and 450 VSS crossings an instance, none
                        without a point, none with two
partition feed file     925 points against 925 in the grid stage's file,
                        worst difference 0.000 um
======================= =======================================================

The VSS strap at x = 151.66 um overlaps the east end of every VSS pin by
0.082 um, and the grid drops a via of 5 cuts there (35 at a full crossing).
These 25 joins an instance have no feed point, since the grid stage counts
a crossing only where the centre lines meet inside both shapes. They are
printed and do not fail the check. Without them the partition's sign-off
drop is slightly pessimistic.

3 Bad cases
===========

The new bad case moves one VDD point 0.5 um along its pin, off its strap,
over small DEF excerpts of both levels. It fails for ``partition feed
strap``, ``partition feed coverage`` and ``partition feed file``, while
``partition feed pin`` passes, so it is rejected for leaving its strap.

Running the rule showed that its bump bad case had gone stale with the
bump change of hase_gbx signoff 14, when each bump's pad was made to land
on every M9 strap of its net and the top's sign-off settings took 273 feed
points in place of 128. The case read those settings, but its DEF excerpt
still held the four M9 straps a net of the nearest-strap rule and its copy
of the grid stage's file the 128 old points. The bump moved 12 um east
still covered the VDD points on the strap at x = 57 um, so ``bump fed``
passed and the rule stopped there. It had not run since, because CI ran
the partition's bad case only. The case is now generated from the grid
stage's results by ``scripts/bumps_bad_case.py``, keeps its own feed
points, and moves the bump 20 um, out of reach of every VDD point. It fails
for exactly its four items, which the rule now requires, and passes every
bump item with the bump in place. CI runs the top's bad case as well.
