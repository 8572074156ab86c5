======================================
hase_gbx ECO 1, layout 01: BIST change
======================================

1 Run
=====

The top's ECO took its released routed database (release 1.0, ``make
final LEVEL=hase_gbx``), the patched RTL's synthesis and the partition's
views and GDS of its own ECO (hase_lane ECO 1, layout 01) through ``make
eco-final LEVEL=hase_gbx`` with 8 threads. The netlist edits rebuilt the
next-state cones of ``u_mbist_ctrl`` that differ from release 1.0 and kept
the 84 that synthesis had only restructured.

=============================== ========
Netlist edit                    Count
=============================== ========
registers kept                  105
cones rebuilt                   21
registers added                 2
registers removed               1
logic cells added               122
cells swept                     78
nets routed again               257
=============================== ========

``inverse_pass_q`` is removed, and ``step_q[1:0]`` follows
``u_mbist_ctrl.address_q[0]`` in host chain 17 (3,607 to 3,608 flops) on
that register's clock leaf. The state codes of release 1.0 were kept for
every state but the new DOWN, which took the unused code 6. A first RTL
with DOWN in the middle of the list rebuilt 56 cones, among them every
output register that decodes the state.

2 Setup after routing
=====================

Routed as placed, the edits missed setup at SS by 122.6 ps. A new cell of
drive 1 drove 9 loads with a slew of 277 ps. The repair of the ECO's own
logic, with every released cell and every net outside the changed logic
held and a target of 100 ps (a little under the release's worst flow slack
of 107.8 ps), resized 9 new cells and added 17 buffers. Setup came back to
the release's worst path.

====================== ========= ========== ============ ==========
Figure                 Release   edits,     repair to    ECO sign-off
                       1.0       routed     100 ps       (partial)
====================== ========= ========== ============ ==========
setup, func SS (ps)    +111.9    -122.6     +107.8       +111.7
hold, FF (ps)          +13.1     +13.8      +13.8        +12.9
cells added                      124        141
cells removed                    79         79
released cells moved             0          0
router markers                   0          0
====================== ========= ========== ============ ==========

Flow figures are from the stage reports, sign-off figures from ``signoff
run signoff/hase_gbx_eco1.toml --only`` with the logic, timing and layout
groups, all of which passed. The worst setup path is the release's, from
``u_mbist_ctrl.select_q`` to a deskew memory's write data. The worst hold
path now ends at the new ``step_q[1]``'s scan successor, 0.2 ps below the
release's worst hold.

3 First layout of the ECO
=========================

The first layout of both levels was built with a deskew march that wrote
5555... to even rows and AAAA... to odd rows. On its final netlists the
BIST missed a write of row 0 that also reaches row 1 in a deskew memory,
in every run, as the review of the ECO plan had shown by reasoning
(Hase-GBX design review, R17). The march now keeps one background word,
and on this layout ``make mbist-final-classes`` catches every fault class
in every run at both levels.

4 Not checked here
==================

Power, drop, DRC, LVS, the levels check and the bench checks of the top
come from the whole sign-off run of the ECO configuration.
