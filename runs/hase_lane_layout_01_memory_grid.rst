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

The grid checker found every memory cut off from the rest of both nets.

.. code-block:: text

   [WARNING PDN-0259] Parts of the grid are cut off from the rest.
   [WARNING PSM-9098] Cut off from the main part of net VDD: 7 part(s) with
     0 cell and 7 block pins.
   [WARNING PSM-0038] Unconnected shape on net VDD at (7.176um, 33.984um) -
     (15.440um, 34.080um), layer: M4.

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
