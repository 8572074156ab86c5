======================================================
hase_gbx ECO 4, plan 00: where the power goes, forecast
======================================================

1 Runs
======

Release 1.3's layouts were rebuilt by make (the partition of ECO 2, the top
of ECO 3) and measured with the project's power check at TT over the virus
window, then broken down by kind of cell and unit:

.. code-block:: text

   make power-activity POWER_DIR=build/eco3/power_activity \
     POWER_DESIGN=build/eco3/src/hase_gbx.json \
     POWER_TOP_NETLIST=build/eco3/hase_gbx/results/10_final.v \
     POWER_PARTITION_NETLIST=build/eco2/hase_lane/results/10_final.v \
     POWER_TOP_DB=build/eco3/hase_gbx/results/10_final.odb \
     POWER_PARTITION_DB=build/eco2/hase_lane/results/10_final.odb
   python3 scripts/power_breakdown.py --report build/eco3/power_activity/virus_power.rpt \
     --partition-netlist build/eco2/hase_lane/results/10_final.v \
     --top-netlist build/eco3/hase_gbx/results/10_final.v
   make eco4-forecast LEVEL=hase_lane SETTINGS=flow/hase_lane/settings.tcl
   make eco4-forecast LEVEL=hase_gbx SETTINGS=flow/hase_gbx/settings.tcl

The power check gave the figures of hase_gbx signoff 18 again: 132.034 mW of
standard cells at the virus (top 54.702, ``u_lane0`` 19.324 mW) and 4.807 mW
idle, with every activity target met. The cell slack histogram and the
masters of the trees and registers come from ``make eco4-modes``
(reports/slack_released_func.rpt of each level). The specification's ECO 4
section gives the tables.

2 Where the power goes
======================

All levels, virus, TT, in mW:

.. code-block:: text

   clock network   tree buffers               1143   17.6498   13.4%
                   clock gates                  16    0.1476    0.1%
   registers       all                       24421   68.2770   51.7%
   hold buffers                              11793   10.2794    7.8%
   timing buffers  all                       10976    9.8032    7.4%
   port buffers                               3189    3.1848    2.4%
   logic           all                       51823   22.6922   17.2%
   standard cells                           107329  132.0344  100.0%

Of the clock network's 17.8 mW, 11.6 mW is switching of the clock nets,
that is their wires and the registers' clock pins, and 6.2 mW the internal
power of the tree's cells. The registers are 95% ``SDFHx1``, the kit's
smallest scan flip-flop. So about 80 of the 132 mW do not change with any
size, and the target of 118.8 mW asks a quarter of the other 52 mW.

3 Forecast
==========

Each lever alone on release 1.3's layout (``make eco4-forecast``), power at
TT with the virus activity, worst setup at SS and hold at FF in ps:

.. code-block:: text

   hase_lane
   lever                               cells sequential     logic     clock std cells    setup     hold
   release 1.3                             0    11.100     5.510     2.830    19.440    114.1     12.3
   hold buffers to the delay cell       1616    11.100     4.830     2.830    18.760     92.5      6.2
   hold buffers BUFx4 to BUFx2           675    11.100     5.260     2.830    19.190    120.3      4.5
   clock BUFx12f to BUFx8, all           148    11.100     5.510     2.400    19.010    116.9     11.9
   clock BUFx12f to BUFx4, all           148    11.100     5.510     2.100    18.710    110.6     -5.3
   registers to SDFHx1, all              181    11.100     5.520     2.830    19.450    114.1     12.4
   timing buffers to BUFx2, all          259    11.100     5.490     2.830    19.420     50.5     12.3

   hase_gbx
   release 1.3                             0    23.900    24.300     6.460    54.660    107.5     13.8
   hold buffers to the delay cell       5328    23.900    21.600     6.460    51.960     20.3      7.3
   hold buffers BUFx4 to BUFx2          2218    23.900    23.400     6.460    53.760    122.7      3.8
   clock BUFx12f to BUFx8, all           251    23.900    24.300     5.720    53.920    127.8      7.0
   clock BUFx12f to BUFx4, all           251    23.900    24.300     5.220    53.420     30.3    -13.5
   registers to SDFHx1, all              400    23.800    24.300     6.460    54.560    107.7     11.7
   timing buffers to BUFx2, all         2199    23.900    24.200     6.460    54.560   -149.8     13.8

The report rounds each group to 10 uW. The levers that can stand together,
the delay cell for the hold buffers where setup allows and the clock one
size down, add up to about 8 mW, to about 124 mW, short of 118.8 mW. The
forecast was therefore taken as the first attempt, and a new clock tree as
the next (runs/hase_gbx_eco4_01_layout.rst).

4 Review
========

The plan was read by a reader who had no part in it, with only the
requirements and the specification. The nine findings are design review
R49 to R57, each with the run that covers it. The two high ones, shift-mode
hold and slack spent twice on a boundary path, are covered by sign-off in
both modes and by flat timing on the final layouts.
