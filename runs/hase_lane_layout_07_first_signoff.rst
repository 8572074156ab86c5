=================================================================
hase_lane layout 07: first sign-off, memory clocks and supply grid
=================================================================

1 Run
=====

The routed partition of hase_lane layout 06 went through its first whole
sign-off run (``signoff run signoff/hase_lane.toml``). The configuration
names the synthesized netlist, the final DEF and GDS, the power of the
top's workload run (``test=workload``, lane 0 standing for the partition),
and the register files' Liberty copies without internal power, so that
each memory counts with the specification's 2.5 or 3.0 mW alone. The feed
points for static drop are the crossings of the top's M7 straps (every
10.8 um for each net, at the partition's place in the top's floorplan)
with the partition's M6 straps.

2 First run
===========

The verdict was SIGNOFF FAIL. The failing checks are listed below.

.. code-block:: text

   FAIL  coverage  fail lines: 85.523 % (at least 90), 319 of 373 covered
                   fail branches: 68.224 % (at least 90), 73 of 107 covered
   FAIL  clocks    fail slew/func/TT: 76.218 ps (at most 60),
                   u_staging.entry_q[323]$_DFF_P_/CLK; 124 of 4029 pins over
   FAIL  mutants   fail all: 56.667 % (at least 85), 17 of 30 caught
                   fail control: 40 % (at least 70), 8 of 20 caught
   FAIL  ir        fail drop/VDD: 0.64386 % (at most 0.4), 4.51 mV at
                   g_eb_bank[1].u_ram.u_macro (72.436, 16.08)
                   fail drop/VSS: 0.66414 % (at most 0.4), 4.65 mV
   ERROR record    runs/signoff.csv has no row for hase_lane

Timing passed at every mode and corner (setup +212.9 ps, hold +11.5 ps),
as did routing, DRC, LVS, equivalence and the gate-level runs.

Coverage and mutants belong to the bench: the partition's own design
file runs the workload alone, so bypass, BIST and the buffer flags are
never reached (``rtl/lane/eb_write.sv`` bypass lines, the ``lane_bist``
states and the memory wrappers' BIST multiplexers are the uncovered
lines). The record check needs a run with ``--record``.

3 Clock-pin slew
================

The register files' clock pins had been joined to the nearest register
leaf. Each pin loads 25 fF, as much as 40 flops, and an interleaver
memory puts both its clocks on one leaf, so those leaves slowed to 76 ps
at the typical corner. Each memory now gets a leaf buffer of its own for
each clock, driven from the same net as the nearest register leaf and
placed beside it. The worst clock-pin slew at the typical corner fell to
about 40 ps, and the clock check passed. Hold repair at the tree needed
1,351 buffers in place of 1,629, since the memories' clocks no longer
arrive late.

4 Static drop
=============

The partition's share of the drop is 0.4 %, or 2.8 mV. The memories draw
their current from thin M4 bars, which the core's M5 straps met only
twice per net over each memory. Once the memories were fed, the worst
places moved to the pin channels between the memories, whose short rows
had no M5 strap (the grid's halo around each memory removed it) and lay
between two of the top's feed points on M6. The changes were made in this
order, each judged by ``--only ir`` on a fresh layout.

================================================== ========= ========= ==========================
Grid                                               VDD (%)   VSS (%)   worst place
================================================== ========= ========= ==========================
M5 every 5.4 um, M6 0.288 um (first run)           0.644     0.664     buffer memory 1
M5 every 1.08 um over each memory                  0.878     0.775     clock buffer, west edge
core M5 every 2.7 um                               0.437     0.459     memory clock buffers
memory clock buffers beside their sibling leaves   0.400     0.420     pin channel, branch 0
M6 0.576 um                                        0.409     pass      pin channel, branch 2
grid halo 0 at the memories                        0.440     pass      pin channel, branch 2
core M5 every 1.35 um                              pass      0.454     pin channel, branch 2
M6 0.864 um                                        0.199     0.299     pass
================================================== ========= ========= ==========================

The narrower layer adjustments on M3 (0.10), M4 (0.15) and M5 (0.05)
came with the denser M5 straps, which had left one gcell edge over its
adjusted capacity by one track at global route.

5 Second run
============

The second whole run (``--record``) on the layout with M6 straps of
0.864 um passed clocks and IR (VDD 0.199 %, VSS 0.299 %), wrote the
first ``runs/signoff.csv``, and failed DRC on the M6 straps:

.. code-block:: text

   FAIL  drc  fail rule/M6.W.2: 24 of 'Max. vertical width of M6 : 640nm'
              at (53.11, 36.03) in hase_lane, (53.11, 40.47) in hase_lane,
              (53.11, 41.43) in hase_lane and 21 more; stock blocks have none

The M6 straps are 0.416 um wide now, the widest that the grid generator
takes below the kit's 0.64 um, at half the pitch (2.7 um), which keeps
the metal of the 0.864 um straps. Coverage and mutants failed as before.

6 Not checked
=============

Every power and drop figure rests on the specification's memory power
(estimates). The feed points follow the top's present floorplan and grid,
so they move with it. DRC ran on 36 of the die's 88 windows.
