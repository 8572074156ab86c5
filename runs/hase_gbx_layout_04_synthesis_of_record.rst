====================================================
hase_gbx layout 04: placement of the top's synthesis
====================================================

1 Run
=====

The layout of hase_gbx layout 03 ran unchanged on the top's own synthesis
(``build/hase_gbx/synth/1_synth.v``, 26,376 cells, 8,244 registers), which
replaced the scratch netlist, with the partition views of hase_lane
layout 04.

2 Result
========

The column came to 45.198 um for 4,108.7 um2 of cells and 2,809.0 um2 of
memories at 49.9 %, which moves the stack and the memory rows 0.054 um
east. The table below gives the figures that changed.

================================= ============================
Item                              Position or size (um)
================================= ============================
die                               158.274 x 310.770
core                              2.160, 2.160 to 156.114, 308.610
partitions, x                     48.438
deskew rows, x                    12.150, 25.002, 37.854
pad scheduler region              35.358, 152.382 to 60.438, 158.280
================================= ============================

The table below gives each clock at SS with ideal clocks.

=========================== ============ ============ ============
Figure                      scan, first  global       detailed
                            placement    placement    placement
=========================== ============ ============ ============
clk_host worst slack (ps)   -887.7       +93.6        +101.8
clk_line worst slack (ps)   -390.8       +28.2        +33.9
clk_axi worst slack (ps)    +44.9        +444.3       +444.8
TNS (ps)                    -797,999     0            0
worst hold slack (ps)       -4.9         +18.5        +19.1
cells                       26,356       35,005       35,005
buffers                     2            7,868        7,868
=========================== ============ ============ ============

The first placement goes by wire length alone and has no repair. The
worst paths at detailed placement are the functional-mode scan outputs of
u_lane0, ``u_lane0/scan_out[2]`` to ``scan_out[2]`` (+33.9 ps) on clk_line
and ``u_lane0/scan_out[1]`` to ``scan_out[1]`` (+101.8 ps) on clk_host.
Inside the top the worst is lane 0's realignment shifter,
``g_align[0].u_lane_align.offset_fine_q[3]`` to ``fine_q[3]`` (+129.0 ps).
Scan swapped 8,238 flops into chains of 3,604 and 3,605 (clk_host), 828
(clk_line) and 201 (clk_axi) flops. The floorplan and scan check passes,
and the early sign-off run on the placed DEF passed lock, placement (taps),
exceptions, constrained and sdc. Its configuration gives no Liberty for
hase_lane yet, so it judged no path into or out of a partition.

The lane control's registers and synchronizers sit around the channel
between u_lane2 and u_lane3 and in the middle of the column (mean
x = 63 um, y = 89 um), and the BIST controller next to them, not at the
south of the column.

3 Not checked
=============

No clock tree, hold repair or routing was run. Timing through the register
files and the partition views rests on typical memory views and on
placement with ideal clocks (estimates).
