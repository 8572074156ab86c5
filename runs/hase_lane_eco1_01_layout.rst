=======================================
hase_lane ECO 1, layout 01: BIST change
=======================================

1 Run
=====

The partition's ECO took its released routed database (release 1.0,
``make final LEVEL=hase_lane``) and the patched RTL's synthesis through
``make eco-final LEVEL=hase_lane`` with 8 threads. The netlist edits
rebuilt the next-state cones of ``u_lane_bist`` that differ from release
1.0 and kept the 27 cones that synthesis had only restructured.

=============================== ========
Netlist edit                    Count
=============================== ========
registers kept                  64
cones rebuilt                   33
registers added                 15
registers removed               2
logic cells added               224
cells swept                     104
nets routed again               439
=============================== ========

The removed registers are the one-bit ``inverse_q`` and ``line_inverse_q``,
whose buses take their place. ``inverse_q[7:0]`` follows
``u_lane_bist.buffer_write_q`` in host chain 1 (1,725 to 1,732 flops) and
``line_inverse_q[6:0]`` follows ``u_lane_bist.acknowledge_q`` in line chain 2
(290 to 296), on the clock leaf of the register they follow. The new cells
were legalized 0.94 um from their target on average and 3.46 um at most,
with every released cell locked.

2 Setup after routing
=====================

After the edits were routed, setup at SS fell from +126.9 ps to +37.6 ps.
The worst path ran from ``row_q`` through the row counter and the pattern
select to ``pattern_q``, 13 cells deep and all of drive 1. Synthesis
trades spare time for area, and the repair was asked only for the routed
margin of 10 ps, so it found nothing to fix.

The repair of the ECO's own logic was then given a target of 125 ps, a
little under the release's worst slack at this stage, with every released
cell and every net outside the changed logic held. It resized 19 new cells
and added one buffer, and setup came back to +114.2 ps. Released paths
asked for nothing, since they were held.

====================== ========= ========== ============ ==========
Figure                 Release   edits,     repair to    ECO sign-off
                       1.0       routed     125 ps       (partial)
====================== ========= ========== ============ ==========
setup, func SS (ps)    +133.8    +37.6      +114.2       +121.3
hold, FF (ps)          +11.9     +12.3      +12.3        +11.9
cells added                      239        240
cells removed                    106        106
released cells moved             0          0
nets rerouted                    439        456
router markers                   0          0
====================== ========= ========== ============ ==========

Flow figures are from the stage reports, sign-off figures from ``signoff
run signoff/hase_lane_eco1.toml --only`` with the logic, timing and layout
groups, all of which passed. The shift mode's setup at SS is +318.4 ps.
In the sign-off run the worst setup path is the release's own, from
``u_lane_bist.select_q[1]`` to the read enable of interleaver memory 1, at
+121.3 ps against +133.8 ps. The new start condition's logic reads
``select_q[1]``, and its inverter (``eco1__13395_``) and wire load the
register's output net, which the path starts from. The repair could not
take the load off that net, since the path's other cells are released and
held. The 12.5 ps lost there is the cost of the ECO on the partition's
setup margin, which stays at 13% of the host period.

3 Not checked here
==================

Power, drop, DRC, LVS and the bench checks of the partition come from the
whole sign-off run of the ECO configuration.
