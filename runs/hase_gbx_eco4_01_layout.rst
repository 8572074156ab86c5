==================================================
hase_gbx ECO 4, layout 01: power recovery in place
==================================================

1 Runs
======

``make eco4-final`` ran on release 1.3's routed layouts, the partition first
and then the top with the partition's new views, 8 threads each: about
40 s for the partition and 11 minutes for the top, most of it the top's
sizing loop and the routing of 13,192 nets. The trial runs below led to the
stage of record, and each changed the stage for a cause that a run showed.
Power is the project's power check (``make power-activity``) on the trial's
final netlists.

================================================ ============== =====================================
Trial                                            Virus (mW)     Result
================================================ ============== =====================================
1  clock buffers one by one, every other cell     125.019        sign-off: 1,027 scan enable pins over
   sized, hold buffers to the delay cell                         their slew limit (R58); top hold
                                                                 -1.4 ps once the budgets were read
                                                                 again (R59)
2  as 1, cells on constant nets kept, budgets     122.515        partition's scan input view moved,
   read again, the partition's leaves stepped                    top hold -5.8 ps on ``scan_in`` (R60);
   down together, hold and timing buffers taken                  top's spares at 3.09% of its
   out                                                           standard-cell area (R61)
3  as 2, buffers above port registers and scan    124.160        flat hold at FF -0.01 ps: the top's
   inputs kept, an area floor for the spares                     ``clk_host`` mean arrival moved
                                                                 +24.3 ps at SS, and flat timing takes
                                                                 the mean over both levels
4  as 3, each clock's mean arrival within 2 ps    124.563        of record: every own check passes
   of release 1.3's, the level judged again
   before routing
================================================ ============== =====================================

Trial 2 is the lowest figure, but it breaks the spares' share of section
13.4 and the top's boundary hold, so it cannot be released. The
specification's ECO 4 section counts three attempts: sizing in place
(trial 1), sizing with buffers taken out (trials 2 to 4, of record) and a
new clock tree (section 3 below). Each misses 118.8 mW.

2 Stage of record
=================

.. code-block:: text

   hase_lane
   clock buffers: 6 of 156 resized, 50 above port registers kept, setup 114.1 ps, hold 10.2 ps
   standard-cell area 2406.66 um2, floor 2056.52 um2 for the spares' share
   buffers: 480 of 1597 taken out, 119 put back after the checks
   paths mended before routing: 0
   ==== r1_size                  before      after
   setup SS (ps)                 +114.1      +61.8
   hold FF (ps)                   +12.3       +9.0
   cells removed                              480
   cells resized                             1749
   nets routed again                         2816
   router markers                               0

   hase_gbx
   clock buffers: 62 of 535 resized, 238 above port registers kept, setup 80.5 ps, hold 10.1 ps
   standard-cell area 6175.34 um2, floor 5853.75 um2 for the spares' share
   buffers: 697 of 8382 taken out, 143 put back after the checks
   paths mended before routing: 1
   ==== r1_size                  before      after
   setup SS (ps)                 +107.5      +50.5
   hold FF (ps)                   +13.8       +9.3
   cells removed                              696
   cells resized                             9188
   nets routed again                         13192
   router markers                               0

The top's floor binds: the spares end at 2.95% of 5,854.28 um2. The mean
clock arrival of each clock moved by at most 1.7 ps (top ``clk_host``
421.1 to 422.8 ps at SS). Every cell kept its place, no cell was added, and
the placer legalized the resized cells with all others locked.

The cell slack histogram at SS after the stage (``make eco4-modes``,
reports/slack_final_func.rpt), against release 1.3's in the specification's
ECO 4 section:

==================== ============= =============
Setup slack at SS    hase_lane     hase_gbx
==================== ============= =============
42.3 to 60 ps        0             67
60 to 80 ps          114           1,198
80 to 100 ps         104           2,496
100 to 150 ps        596           4,616
150 to 200 ps        1,132         3,701
200 to 300 ps        1,707         10,544
300 ps and above     10,331        17,850
No timed path        1,224         3,409
==================== ============= =============

3 Clock tree trial
==================

``make eco4-tree-trial`` built the partition's tree again from release
1.0's placement with only ``BUFx4`` and ``BUFx8`` and compared it with the
released tree at the same stage, on placement estimates with the virus
activity:

.. code-block:: text

   ---- released tree
   clock tree stage                        0    11.000     5.270     2.800    19.070    129.9     15.0
   clock buffers 154, hold buffers 1458
   ---- trial tree
   clock tree stage                        0    11.000     5.310     2.800    19.110    150.9     15.0
   clock buffers 254, hold buffers 1624

The clock network draws the same 2.80 mW with 100 more buffers, and the
tree's larger skew takes 166 more hold buffers, so a new tree saves nothing
and was not carried to routing.

4 Not run
=========

The activity of the virus was not simulated with delays, so glitch power is
left out as in every release. The forecast and the stage judge power with
release 1.3's activity on the changed netlist, and the power check of each
trial simulated the changed netlist itself.
