=============================================
hase_lane layout 01: supply grid of memories
=============================================

1 Run
=====

The grid stage was run on an early floorplan of the partition, with the
seven register files in their rows. The first grid had a macro grid of its
own over every memory: M5 straps at a 2.16 um pitch, joined to the M4 supply
bars below and to the core's M6 straps above.

2 Result
========

The grid checker found every memory cut off from the rest of both nets:
seven parts of VDD held block pins and no cell, and the memories' M4 supply
shapes were unconnected (the tool's lines are kept with the tools' log
excerpts).

The memory straps were placed, but the generator put no V5 cut between
them and the core's M6 straps, which run over the memories. Only the strap
ends inside the halo got a cut (16 in all).

3 Change
========

The memory grid now holds only the M4 to M5 connection, and the core's M5
straps run on over each memory. Each strap drops a via array onto every M4
bar that it crosses and meets the M6 straps as in the rest of the core.
At the 5.4 um strap pitch each 8.36 um memory is crossed by one or two
pairs.

The table below compares the two grids.

================================= ============ ============
Figure                            own straps   core straps
================================= ============ ============
memories cut off, VDD and VSS     7 and 7      0 and 0
M4 to M5 cut arrays               4,827        3,841
M5 to M6 cut arrays               632 + 16     480
check_power_grid                  fails        passes
================================= ============ ============

4 Not checked
=============

The static drop of the partition (limit 0.4 %) was not run. One or two
strap pairs a memory may prove thin under the power virus; denser M5 over
the memories is the first remedy if the drop analysis asks for it.
