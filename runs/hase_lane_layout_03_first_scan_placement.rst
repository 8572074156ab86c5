====================================================
hase_lane layout 03: first placement with scan chains
====================================================

1 Run
=====

The layout ran from the synthesized netlist of the partition (10,647 cells,
3,513 registers) and the partition's functional constraints, through
floorplan, grid, scan, global and detailed placement, on 8 threads.

2 Floorplan
===========

The core comes from 1,635 um2 of synthesized cells and 1,779 um2 of
memories at 52 %.

The table below gives the outline and the memory positions (lower left
corner, um).

================================= ======================= ======
Item                              Position or size        Turn
================================= ======================= ======
die                               103.572 x 70.470
core                              99.252 x 66.150 at 2.16
u_interleaver.g_branch[0]         7.128, 34.704           MY
u_interleaver.g_branch[1]         19.980, 34.704          MY
u_interleaver.g_branch[2]         32.832, 34.704          MY
g_eb_bank[0]                      52.920, 2.160           R0
g_eb_bank[1]                      65.772, 2.160           R0
g_eb_bank[2]                      78.624, 2.160           R0
g_eb_bank[3]                      91.476, 2.160           R0
================================= ======================= ======

3 Result
========

The table below gives each stage at SS with ideal clocks.

=================== ======== ======== ========== ========== ======= ========
Stage               host     line     TNS (ns)   hold (ps)  cells   area
                    (ps)     (ps)                                   (um2)
=================== ======== ======== ========== ========== ======= ========
floorplan           +205.2   +158.2   0          -20.6      10,640  3,482
scan, first place   -647.9   -624.6   -117.0     -4.6       10,635  3,738
global placement    +219.8   +264.5   0          +8.1       12,155  3,848
detailed placement  +213.3   +264.9   0          +8.9       12,155  3,848
=================== ======== ======== ========== ========== ======= ========

The first placement is by wire length alone and has no repair, so its
slack only shows what repair had to do. The worst paths at detailed
placement are the staging parity trees (u_staging.entry_q[605] to
entry_q[890], +213 ps) on clk_host and the fill count of the elastic
buffer's read side (u_eb_read.written_slots_q[0] to fill_q[7], +265 ps) on
clk_line. The bounded crossings have 393 ps to spare, the worst from the
BIST select (u_lane_bist.select_q[5]) to the read address of
g_eb_bank[2]. Hold at the floorplan is the input registers against a
minimum input delay of 0 with no port buffer yet. The port buffers of
global placement cover it with ideal clocks.

Scan swapped all 3,513 flops and made four chains, two of 1,466 and 1,467
flops on clk_host and two of 290 on clk_line. Every chain inverts at each
stage. The placed count is 12,155 cells (776 of them buffers) with 2,327
taps and the 7 memories, at 58.7 % of the core. That is about 60 % of the
planned 20,000 cells a partition.

A trial global route on M2 to M6 left 9 gcell edges over the adjusted
capacity, all with free tracks, and intra-clock slack of +212 ps (host) and
+264 ps (line). The early sign-off run on the placed DEF passed lock,
placement (taps), sdc, constrained and exceptions.

4 Not checked
=============

No clock tree, hold repair or routing was run, and hold is shown with ideal
clocks. Memory timing rests on the typical-only view with its 10 % derate,
so every figure through a memory is an estimate. Shift mode was not timed.
