=================================================
hase_gbx signoff 14: derived virus and hot spots
=================================================

1 Runs
======

The derived virus payload (specification, section 15) replaced the random
pattern inverted every word, and the partition's sign-off power was given
the virus window of the workload run, as the top's already had. Both whole
sign-off runs were then made on the layouts of record (hase_lane signoff 10,
hase_gbx signoff 11), unchanged, at commit ``cbfc8b6``. These are the
"before" figures of the hot-spot work, and the drop maps
``doc/images/*_ir_*_before.png`` are drawn from them by ``make ir-maps
IR_MAP_TAG=before`` with those runs' drop maps as its inputs.

.. code-block:: text

   hase_lane  PASS  ir    drop/VDD 0.24957 % (at most 0.4), 1.75 mV at clkbuf_leaf_24__04478_ (4.806, 49.95)
                          drop/VSS 0.39043 % (at most 0.4), 2.73 mV at clkbuf_memory_9 (31.374, 61.56)
   hase_gbx   FAIL  ir    drop/VSS: 2.3123 % (at most 2), 16.2 mV at u_lane1 (100.548, 197.889)

The partition drew 39.12 mW against the 30.42 mW recorded, so its record
check failed, and the top counted each partition at 39.12 mW (241.06 mW in
all, against 206.34 mW). Flat, the VSS drop reached 2.703% at ``u_lane1``
(3.378% at 1.25 times), over the 2.4% limit (``make flat-ir`` on those
maps). Timing was that of the layouts of record.

2 Hot spots
===========

Every worst point of the partition sat on a clock cell. ``clkbuf_memory_9``,
the BUFx12f that clocks interleaver branch 1, abutted its sibling leaf
buffer and two hold buffers in a 43-site row between two interleaver
memories, whose short rails are fed from few strap crossings. Next came
``clkbuf_memory_2`` with ``clkbuf_leaf_82`` on one spot, and at the west
edge leaf buffers beside input and hold buffers. The clock cells averaged
0.09% against 0.03% for every other kind of cell.

The top's own cells peaked at 1.72% (VSS, a memory clock buffer in the west
column) and 1.59% (VDD, ``clkbuf_memory_7``). Its worst points were the
partitions themselves: sign-off draws a partition's current on the centre
line of the instance, and ``u_lane1``'s centre (100.5, 197.9 um) lies on a
VDD bump, about 50 um from each of the four VSS bumps around it. Its
current crossed the M8 and M9 mesh, already at the kit's widest M8 and M9
straps (2 um at the 1 um spacing that width needs), and reached the
partition's M6 pins through M7 straps 10.8 um apart.

3 Changes and trials
====================

Each change was tried on a copy of the layout (build folder of its own) and
judged by a whole sign-off run of the changed level, since a run of the
drop check alone counts the partitions at zero power.

========================================== ============= ============= ============== ============
Change                                     partition     top           setup (ps)     hold (ps)
                                           VDD / VSS (%) VDD / VSS (%) SS             FF
========================================== ============= ============= ============== ============
none (signoff runs above)                  0.250 / 0.390 1.592 / 2.312 +285.7 / +125.1 +9.7 / +11.8
A: 13 free sites beside every clock cell   0.294 / 0.198 --            +133.8 (lane)  +11.9 (lane)
A and B: each pad on every M9 strap of its --            1.32 / 2.047  not run        not run
net under it
========================================== ============= ============= ============== ============

Change A moved the memory clock buffers out of the rows between memories;
the partition's worst point is now ``clkbuf_memory_8`` at the west edge
(VDD). The partition's worst setup path fell from +285.7 to +133.8 ps: it
is the BIST select into an interleaver memory's read enable, with three
hold buffers at each end for the memory's 50 ps hold, and it stays clear of
the limit. Change B lets each bump's 16 um pad land on every M9 strap of its net
wholly under it (two or three inside the die), in place of the nearest
one. The trial of A and B was stopped after its drop check, with VSS still 0.047%
over the top's share.

Change C doubles the top's M7 straps (0.544 um, the widest width that the
kit's M7 allows, every 5.4 um for each net in place of 10.8 um). It halves
the M6 distance from a partition's centre line to the nearest M7 strap and
doubles the via arrays into its pins. At global route the trial layout had
no overflow (M7 7.4% used) and a setup slack of +96.6 ps (SS) against
+59.0 ps at the same stage of the trial of A and B. The top's grid stage now also writes the partition's feed points
at the crossings, and ``make power-sources`` copies both levels' points into
the sign-off settings. A, B and C are in the flow from commit ``5ac654a``;
their result is the clean-checkout run, hase_gbx signoff 15.
