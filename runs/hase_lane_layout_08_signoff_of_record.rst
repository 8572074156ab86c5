================================================
hase_lane layout 08: routed partition of record
================================================

1 Run
=====

The partition was rebuilt from its netlist with the grid of hase_lane
layout 07 (core M5 straps every 1.35 um, M6 straps of 0.416 um every
2.7 um, M5 straps every 1.08 um over each memory, no grid halo at the
memories) and went through a whole sign-off run with ``--record``, which
wrote ``runs/signoff.csv``. The timing views for the top were then written
from this routed database.

2 Result
========

The verdict was SIGNOFF FAIL, on the bench's two checks alone. Every
layout, timing, deck and power check passed.

.. code-block:: text

   FAIL  coverage  fail lines: 85.523 % (at least 90), 319 of 373 covered
                   fail branches: 68.224 % (at least 90), 73 of 107 covered
   FAIL  mutants   fail all: 56.667 % (at least 85), 17 of 30 caught
                   fail control: 40 % (at least 70), 8 of 20 caught
   PASS  ir        2 of 2 items passed (0.368 %, 2.57 mV)
   PASS  drc       3 of 3 items passed (0 markers; 52,030 stock markers)
   SIGNOFF FAIL hase_lane (not signed off): 25 passed; failed: coverage, mutants

The partition's design file runs the top's workload alone, which never
enters bypass or BIST, so the lines and branches of those modes and most
of the surviving mutants lie in ``eb_write``, ``eb_read``, ``lane_bist``
and the memory wrappers' BIST multiplexers. The cure is the bench's: the
partition's runs should include those of the top's bench that reach them.

The table below gives the sign-off figures. Slack through the register
files rests on their typical view (estimates).

============================== ===========================================
Figure                         Value
============================== ===========================================
setup slack, func SS / TT / FF +274.8 / +468.7 / +517.9 ps
setup slack, shift SS          +319.4 ps
hold slack, func SS / TT / FF  +29.8 / +16.4 / +11.1 ps
clock arrival, SS              clk_host 260 ps, clk_line 209 ps
clock arrival, FF              clk_host 142 ps, clk_line 110 ps
clock skew / port skew         10.9 ps / 7.4 ps
clock-pin slew, TT             26.8 ps
router markers, DRC            0, 0
static drop                    0.368 % (2.57 mV, limit 0.4 %)
power, workload                30.46 mW, 19.95 mW of it in the memories
placed cells, cell area        15,081, 2,396 um2
utilization                    61.5 %
============================== ===========================================

The flow's own figures at each stage are below, on extracted wires from
detailed routing on.

============== ========= ========= ========= ========= ======== ======= =======
Stage          SS setup  SS hold   FF setup  FF hold   overflow markers cells
               (ps)      (ps)      (ps)      (ps)
============== ========= ========= ========= ========= ======== ======= =======
6_cts          +172.2    +39.7     +515.6    +15.0     -        -       14,921
7_route_global +243.9    +38.5     +515.7    +13.4     0        -       15,081
8_route_detail +268.9    +33.1     +518.0    +12.7     0        0       15,081
10_final       +268.9    +33.1     +518.0    +12.7     0        0       15,081
============== ========= ========= ========= ========= ======== ======= =======

3 Left open
===========

The memories count with 19.95 mW in place of the specification's 19 mW:
sign-off adds 0.129 mW of leakage to each register file beside the
configured power. The clock insertion delay at SS (260 ps on clk_host) is
above the specification's estimate of 150 to 200 ps, which the top's
tree must allow for. The feed points for static drop follow the top's
present floorplan. DRC ran on 36 of the die's 88 windows.
