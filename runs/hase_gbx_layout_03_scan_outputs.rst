=====================================================
hase_gbx layout 03: partition scan outputs, placement
=====================================================

1 Run
=====

The third run of hase_gbx layout 02 missed setup only on functional-mode
paths from the partitions' ``scan_out`` pins to the top's scan ports. The
constraints give those ports 40 % of their clock's period in this mode.

.. code-block:: text

   clk_line  -64.7  u_lane0/scan_out[3] -> scan_out[3]
   clk_line  -26.0  u_lane0/scan_out[2] -> scan_out[2]
   clk_host   -1.7  u_lane0/scan_out[1] -> scan_out[1]

The line chains of u_lane0 leave on its east edge near the top of the die
and run about 400 um to the test pins under the column. Inside the
partition the chains ended on the far side from their ports, which cost
180 to 250 ps of clock to output.

2 Change
========

The partition's chains now run out and back (hase_lane layout 04), which
brought its scan outputs to 118 to 159 ps. The partition views were
written again and the top was placed anew.

3 Result
========

The table below gives each clock at SS with ideal clocks, before and after
the change, and the top's own cells.

=================================== =========== =========== ===========
Figure                              before,     after,      after,
                                    detailed    global      detailed
=================================== =========== =========== ===========
clk_host worst slack (ps)           -1.7        +73.9       +76.6
clk_host TNS (ps)                   -1.7        0           0
clk_line worst slack (ps)           -64.7       -6.0        +10.0
clk_line TNS (ps)                   -128.5      -6.0        0
clk_axi worst slack (ps)            +416.0      +420.0      +422.4
worst hold slack (ps)               -           +18.4       +19.0
cells                               35,244      35,419      35,419
=================================== =========== =========== ===========

The worst paths at detailed placement are still the scan outputs,
``u_lane0/scan_out[2]`` to ``scan_out[2]`` (+10.0 ps) on clk_line and
``u_lane0/scan_out[1]`` to ``scan_out[1]`` (+76.6 ps) on clk_host. The
worst path inside the top is the second stage of lane 2's realignment
shifter, ``g_align[2].u_lane_align.offset_fine_q[4]`` to ``fine_q[65]``
(+109.8 ps), and the AXI side keeps over 400 ps.

Scan swapped 8,216 flops and stitched four chains: 3,593 and 3,594 flops
on clk_host, 828 on clk_line and 201 on clk_axi. The six flops of the reset
synchronizers stay outside scan. The top's own logic is 26,465 cells after
the scan swap and 35,419 after global placement (8,143 buffers, 6,672 of
them added by timing-driven placement), against 16,000 planned. Its cells
take 5,535 um2, the memories 2,809 um2 and the taps 197 um2, which is
47.5 % of the core outside the partitions. The floorplan and scan check
passes.

4 Not checked
=============

No clock tree, hold repair or routing was run, and the partitions carry no
clock latency in their views yet. All timing through the register files
rests on their typical view (estimates). The scan outputs depend on how
far each partition's ports are from the south edge, so they stay the
paths to watch once the clock tree is built. Shift mode was not timed.
