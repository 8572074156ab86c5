=====================================================
hase_gbx layout 07: supply mesh and partition clocks
=====================================================

1 Run
=====

The first whole sign-off of the routed top (hase_gbx layout 06) measured a
static drop of 4.08% on VDD and 7.39% on VSS against the top's share of
2.0%, at 86.7 mW of virus power. The drop lay in the west column, which
holds the top's own logic at about 3.6 W/mm2, twice the partition's
density. VSS fared worse because its bump columns stand at x = 50 and
150 um, so the column's ground current crosses up to 50 um of mesh, while
VDD's column at x = 0 lies over it.

Each variant below was laid out from the floorplan in a folder of its own
and judged by sign-off's drop check alone, with the same bump plan and
feed points along the strap under each pad. The layouts used 8 threads.
The layout of record was then rebuilt on the netlist of the current RTL
and the partition's latest views and GDS.

2 Variants
==========

The table below gives the straps of each net (width at pitch, um), the
worst drop and the global routing overflow after repair.

=========== ============ ============ ============ ========= ========= ========== ===========
Variant     M5           M6           M8 and M9    VDD (%)   VSS (%)   overflow   note
=========== ============ ============ ============ ========= ========= ========== ===========
layout 06   0.12 at 5.4  0.288 at 5.4 1.6 at 20    4.08      7.39      0
A           0.12 at 5.4  0.288 at 5.4 2.0 at 10    2.26      3.20      0
B           0.12 at 5.4  0.288 at 5.4 2.0 at 6     1.79      2.22      0
C           0.12 at 2.7  0.576 at 5.4 2.0 at 6     1.17      1.72      2 to 3
J           0.12 at 2.7  0.288 at 5.4 2.0 at 6     1.29      1.95      0          taken
=========== ============ ============ ============ ========= ========= ========== ===========

M8 and M9 carry no signals, so their straps take the kit's greatest width
(2 um) at the least spacing that the width allows (1 um). The mesh
carries most of the lateral current, and the denser M5 straps take up
most of what is left in the west column. The wider M6 straps of variant C
gained another 0.23% but left two or three edges over the router's
adjusted capacity at the mouths of the channels between the partitions,
where the signals to the east strip cross on M2 and M6. Holding back less
of M2, M4 and M6 did not clear them. A second set of M7 straps over the
whole die, tried for the partitions' feed, overflowed as well.

With each partition at its last measured 30.27 mW, variant C read 2.39%
on VSS at u_lane3 (100.6, 37.4 um). Sign-off adds the partitions' own
power only once it finds their run, as section 6 shows for variant J.

3 Partition clock pins
======================

In layout 06 routing moved the partition clock pins by up to 20 ps from
their tuned arrival, most where the tuning had chosen a BUFx2 or BUFx3
leaf or a BUFx2 delay buffer. Those cells were left out, and the delay
buffer became a BUFx4. The table below gives the partition's mean register
arrival less the top's mean register arrival on the layout of record with
extracted wires.

================== ========= =========
Pin                SS (ps)   FF (ps)
================== ========= =========
u_lane0/clk_host   -3.5      +0.4
u_lane0/clk_line   +5.3      +3.1
u_lane1/clk_host   +4.3      +2.9
u_lane1/clk_line   +4.4      +2.1
u_lane2/clk_host   -0.3      +3.7
u_lane2/clk_line   +6.9      +1.9
u_lane3/clk_host   +0.4      +3.9
u_lane3/clk_line   -0.3      +3.4
================== ========= =========

4 New crossing
==============

The RTL change that releases the partition resets of lanes outside the
port added a path from ``u_lane_control.active_mask_q`` (clk_host) to
``u_lane_control.line_reset_n_q`` (clk_line). It is taken under the same
synchronized wake request as the other line registers of the lane mask,
but the constraints do not yet bound it as a crossing, so the top times
it as a synchronous path and misses on four endpoints:

.. code-block:: text

   Startpoint: u_lane_control.active_mask_q[1]$_DFFE_PP_ (clk_host)
   Endpoint:   u_lane_control.line_reset_n_q[1]$_DFFE_PP_ (clk_line)
   -272.06   slack (VIOLATED)

The sign-off settings list the register with the other registers of that
crossing. A layout from a copy of the constraints that adds
``u_lane_control.line_reset_n_q*`` to the line registers of the lane
mask closed every clock (setup +109.9 ps at SS, hold +14.0 ps at FF).

5 Stages
========

The table below gives the layout of record at each stage, in ps. The
clk_line figures are the four crossing endpoints above, and every other
endpoint of every clock met setup and hold.

============== ========== ============= ========== ========== ======== ==========
Stage          clk_host   clk_line      hold SS    hold FF    cells    area (um2)
               setup SS   WNS/TNS SS
============== ========== ============= ========== ========== ======== ==========
cts            +37.0      -265 / -1051  +27.0      +15.0      39,387   39,551
route_global   +54.2      -269 / -1058  +36.4      +15.0      41,470   39,732
route_detail   +67.8      -273 / -1060  +39.3      +12.0      41,470   39,732
final          +67.8      -273 / -1060  +39.3      +12.0      41,470   39,732
============== ========== ============= ========== ========== ======== ==========

Global routing ended without overflow, and the router left no marker. The
top's own cells cover 6,095 um2 after routing. Hold repair added 3,827
buffers after the tree and 1,101 at global route.

6 Sign-off
==========

The whole sign-off of the layout of record passed 27 checks and failed
three:

.. code-block:: text

   FAIL  slack    setup/func/SS: -0.26883 ns, u_lane_control.active_mask_q[1] to
                  u_lane_control.line_reset_n_q[1]; 4 of 18272 endpoints miss
                  (also TT -0.196 ns and FF -0.157 ns, the same four)
   FAIL  levels   hase_lane: no run of its own has judged this GDS
   ERROR record   runs/signoff.csv has no row for hase_gbx

Hold passed at every corner (+13.7 ps at FF), and the clocks passed with
a register skew of 17.1 ps, port registers within 6.6 ps of the mean and
a clock slew of 24.7 ps at TT. The drop was 1.29% on VDD and 1.95% on VSS
at 85.7 mW, and routing, DRC (103 windows), LVS, power, the bench, the
gate simulations and the mutants passed.

The partition's sign-off run lies in its layout folder, which sign-off
does not search, so it was named in the settings and the two checks that
read it were run again:

.. code-block:: text

   FAIL  ir       drop/VSS: 2.4053 % (at most 2), 16.8 mV at u_lane3 (100.575, 37.377)
   FAIL  levels   hase_lane: build/hase_lane/signoff/report.json says FAIL, but
                  changed since: rtl/top/lane_control.sv

With each partition's own 30.5 mW the VSS drop rises to 2.41% at
u_lane3, midway between the VSS bump columns, where only M8 carries the
ground current along x and is at its greatest density already. VDD
passed at 1.36%. The partition's run failed on coverage and mutants and predates
the RTL change, so it must be run again before the levels check can pass.

7 Not checked
=============

Flat timing across the partition boundary was not run. DRC ran on 103 of
the die's 512 windows.
