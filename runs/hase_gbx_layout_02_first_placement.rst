============================================
hase_gbx layout 02: first placement, regions
============================================

1 Run
=====

The top ran from the floorplan of hase_gbx layout 01 through scan, global
and detailed placement, with the four partitions fixed and timed at SS by
their Liberty views. Three runs decided the placement constraints.

2 Result
========

In the first run the pad scheduler ended at the east end of its channel
(x = 145 to 153 um) instead of its region at the stack's west edge. The
scan stage rebuilds every flop as its scan twin, and the new instances had
lost their region. The swap now puts each twin into the group of the flop
it replaces.

The first run also left the BIST controller over the middle of the column
and in the channel between u_lane2 and u_lane3, and the lane control's
synchronizers in the channels. A second run held the register block, the
BIST controller, the reset synchronizers and the control synchronizers in
a region 18 um high at the south of the column. The netlist is flat, so
only their registers carry their unit's name and could join the region,
and placement keeps every other cell out of a region. The lane alignment
of u_lane3 moved north out of its band, and new misses appeared between
the line reset synchronizer and the lane control:

.. code-block:: text

   clk_line  -10.0  u_reset_line.stage2_q$_DFF_PP0_/QN -> u_lane_control.wake_ack_q$_DFFE_PP_/D

That region was dropped. Global placement also gained a setup repair of
the endpoints that still miss after the electrical repair.

The table below compares the three runs at detailed placement (SS, ideal
clocks). The centre of lane 3's alignment registers is given in y; its band
runs from 2.3 to 76.8 um.

===================================== ========== ========== ==========
Figure                                first      control    no control
                                                 region     region
===================================== ========== ========== ==========
clk_host worst slack (ps)             -18.8      +0.1       -1.7
clk_line worst slack (ps)             -11.4      -61.5      -64.7
clk_line TNS (ps)                     -16.0      -144.3     -128.5
clk_axi worst slack (ps)              +437.3     +453.6     +416.0
lane 3 alignment, mean y (um)         53.6       76.7       53.0
pad scheduler in its region           no         yes        yes
cells                                 35,817     -          35,244
===================================== ========== ========== ==========

Every remaining miss of the third run is a functional-mode path from a
partition's ``scan_out`` pin to the top's scan port at the south edge,
which hase_gbx layout 03 takes up.

3 Not checked
=============

One placement seed each. The register block sits over the AXI pins
(mean y 49 um), but the BIST controller (mean 46, 126 um) and the lane
control's synchronizers stay in the middle of the column and in the
channels, against the floorplan of the specification. Holding them at the
south needs their gates to carry the unit's name as well.
