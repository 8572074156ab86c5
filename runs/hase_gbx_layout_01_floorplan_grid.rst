=============================================
hase_gbx layout 01: floorplan and supply grid
=============================================

1 Run
=====

The floorplan and grid stages of the top were run on a scratch synthesis
of the current top RTL (26,414 cells, 8,198 registers, the partitions as
black boxes) with the partition abstract of hase_lane layout 04.

2 Floorplan
===========

The four partitions (103.572 x 70.470 um) stack against the east side of
the core on the grid of the M4 and M6 tracks (0.192 um), so the next step
of that grid gives channels of 8.058 um. A strip of rows 3.024 um wide
lies between the stack's halo and the east core edge. The west column
takes the top's 4,105.7 um2 of synthesized cells and 2,809.0 um2 of deskew
memories at 50 % over the stack's height, which gives 45.144 um.

The table below gives the outline and the lower left corner of each
partition and memory row (um).

==================== ================================== ====
Item                 Position or size                   Turn
==================== ================================== ====
die                  158.220 x 310.770
core                 2.160, 2.160 to 156.060, 308.610
west column          2.160 to 47.304 in x
u_lane0              48.384, 237.888                    R0
u_lane1              48.384, 159.360                    R0
u_lane2              48.384, 80.832                     R0
u_lane3              48.384, 2.304                      R0
deskew row of lane 0 12.096, 24.948, 37.800 at 259.104  R0
deskew row of lane 1 same x at 180.576                  R0
deskew row of lane 2 same x at 102.048                  R0
deskew row of lane 3 same x at 23.520                   R0
pad scheduler region 35.304, 152.382 to 60.384, 158.280
==================== ================================== ====

Each lane's three memories stand in a row centred on its partition at the
east side of the column, with their pins to the west. The westmost one
faces 9.9 um of logic and the others a pin channel of 4.49 um. Each lane's
host pins lie on the west edge and its line pins on the east edge level
with its partition, in bit order. The data clocks and resets enter at the
middle channel, and the AXI and test pins take the south edge under the
column.

3 Grid and bumps
================

The grid has M1 and M2 rails, M5 and M6 straps over the rows and the
memories as in the partition, M7 straps (0.544 um, 10.8 um pitch) over the
whole die that join each partition's M6 pins, and M8 and M9 straps
(1.6 um, 20 um pitch). The M6 to M7 and M7 to M8 vias have a cut pitch of
0.078 um and the M8 to M9 vias one of 0.114 um. The top's supply pins are
its M9 straps.

The first grid run stopped in the bump step:

.. code-block:: text

   Error: pdn.tcl, 146 no VDD strap on M9 under the bump column at x = 0.0 um

The generator starts every strap set with ground, so VSS took the strap
by the west die edge. The core grid now starts with power, and the M9
offset centres VDD straps at x = 3 um and then every 20 um, with VSS
halfway between. The bumps are on the 50 um grid from the die's origin,
four columns of seven (VDD at x = 0 and 100 um, VSS at 50 and 150 um), so
each net has two columns and 14 bumps. Every column's own strap runs
within its 16 um pads, and the feed points along it are written to
``build/hase_gbx/results/bumps.csv`` and ``power_sources.toml``.
``check_power_grid`` found every shape of both nets connected.

4 Not checked
=============

No IR drop analysis was run, and the via spacing at M6 to M9 was not
checked against the kit's rules. The column's utilization rests on the
scratch netlist, not on the synthesis of record.
