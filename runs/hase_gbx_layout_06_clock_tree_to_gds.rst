==============================================================
hase_gbx layout 06: clock tree to GDS, first whole sign-off
==============================================================

1 Run
=====

The top ran from the placement of hase_gbx layout 05 through its own clock
tree, global and detailed routing, fill and the final stage, on the routed
partition's abstract and SS, FF and TT views, and its GDS was merged with
the partition's. From the clock tree on, every stage repaired setup and
hold at SS and FF in one session, with a hold margin of 15 ps (10 ps on
extracted wires). The layout used 8 threads, and sign-off ran once whole
with ``-j 8``.

2 Clock tree
============

The twelve deskew memories were taken off the clock before the tree was
built and hung on a leaf buffer of their own beside the nearest register
leaf of their lane's gated clock afterwards. The tree builder reads each
partition's clock tree paths from its timing view and gave every partition
clock pin a leaf buffer of its own, but the pins came out about as if
balanced against the partition's latest register (``max_clock_tree_path``),
which left each partition's mean 14 to 28 ps ahead of the top's mean at SS. The pins were then tuned one at a time
by the size of their leaf buffer and by up to two delay buffers, for the
least error over both corners.

The table below gives the partition's mean register arrival less the top's
mean register arrival, at the clock tree stage on estimated wires, and on
the routed top with extracted wires.

================== ========= ========= ========= ========= =========== ===========
Pin                after the tree      tuned               routed, extracted
------------------ ------------------- ------------------- -----------------------
\                  SS (ps)   FF (ps)   SS (ps)   FF (ps)   SS (ps)     FF (ps)
================== ========= ========= ========= ========= =========== ===========
u_lane0/clk_host   -26.1     -6.8      +2.4      +3.1      +7.5        +2.3
u_lane0/clk_line   -19.0     -6.8      -4.1      -1.1      -1.1        -1.8
u_lane1/clk_host   -20.6     -7.0      +1.4      +2.3      +22.8       +11.1
u_lane1/clk_line   -28.0     -16.2     +6.5      -3.4      +18.5       +0.8
u_lane2/clk_host   -25.7     -8.4      -0.0      +1.7      +22.2       +11.0
u_lane2/clk_line   -23.8     -11.0     +0.2      -5.0      +5.4        -4.7
u_lane3/clk_host   -20.5     -1.2      +5.6      +7.0      +14.5       +8.9
u_lane3/clk_line   -14.1     -2.5      -0.1      +2.4      +0.6        -0.1
================== ========= ========= ========= ========= =========== ===========

The pins that routing moved most were those whose tuning had chosen a
BUFx2 or BUFx3 leaf or a BUFx2 delay buffer, which drive the 40 um to the
pin with the most wire-sensitive delay. hase_gbx layout 07 leaves those
cells out.

3 Stages
========

The table below gives each stage's worst slack over the three clocks, in
ps. No endpoint failed at any stage, so every WNS and TNS is 0.

============== ========== ========== ========== ========== ======== ==========
Stage          setup SS   hold SS    setup FF   hold FF    cells    area (um2)
============== ========== ========== ========== ========== ======== ==========
cts            +124.5     +41.7      +307.4     +15.0      39,769   39,536
route_global   +92.6      +43.3      +252.8     +14.1      45,131   39,970
route_detail   +105.8     +32.5      +345.4     +11.3      45,131   39,970
final          +105.8     +32.5      +345.4     +11.3      45,131   39,970
============== ========== ========== ========== ========== ======== ==========

Cells are the top's own, without taps, fill, memories and partitions. Area
is that of the placed instances including the memories and partitions.
Hold repair added 3,731 buffers after the tree and 2,272 at global route.
Its worst endpoints were host inputs, whose minimum input delay is 0, and
scan inputs (``SI``) of neighbouring flip-flops. Global routing ended without overflow, and
the router left no marker.

4 Sign-off
==========

Sign-off failed on five checks:

.. code-block:: text

   FAIL  structure    constant_output: axi_bresp[0], axi_rresp[0]
                      unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], ... (32)
   ERROR clocks       [[timing.offset]] u_lane0/clk_host matches no register
   FAIL  ir           drop/VDD: 4.0806 % (at most 2), 28.6 mV at u_deskew.g_lane[0].g_slot[1].u_ram
                      drop/VSS: 7.3891 % (at most 2), 51.7 mV at clkbuf_leaf_0__09832_ (5.238, 43.74)
   FAIL  levels       hase_lane: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for hase_gbx

Timing passed at every corner (setup +114 ps at SS, hold +10.9 ps at FF),
as did routing, the grid, power (86.7 mW at TT), DRC, LVS, the bench and
the gate simulations. The structure items are facts of the register block
and were listed with their reasons. The partitions are named by instance
under ``[[timing.offset]]``, after which the clock check passes. The drop
is taken up in hase_gbx layout 07. The levels and record checks wait for
the partition's own passing run on the same GDS and for a recorded run.

5 Not checked
=============

The partitions' power counts only as their timing view states, since no
partition run has judged this GDS. Flat timing across the partition
boundary was not run.
