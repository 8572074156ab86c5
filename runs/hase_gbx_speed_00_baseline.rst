==============================================================
hase_gbx speed grade, baseline 00: release 1.3 at the grade
==============================================================

1 Runs
======

Release 1.3's routed layouts (the partition of ECO 2 with its own views, the
top of ECO 3 reading them) were timed unchanged against the speed grade's
constraints in constraints/speed, with clk_line at 735.8 ps, clk_host at
785.6 ps, clk_axi at 1471.6 ps and shift at 5000 ps. Each level, mode and
corner ran in a session of its own with only that corner's views, wires
extracted from the routed database, 4 threads:

.. code-block:: text

   make speed-baseline       about 30 seconds
   make speed-baseline-bad
   make speed-flat           about 30 seconds

Setup is judged at SS and hold at SS and FF. Every endpoint below +50 ps
of setup slack and below +10 ps of hold slack is listed in the session's
endpoints.tsv and sorted into a kind by scripts/speed_paths.py
(build/speed/baseline/summary.txt). The bad table, whose third row has the
slack ``9.9ps``, is rejected:

.. code-block:: text

   speed_paths: FAIL tests/cases/speed_paths_bad.tsv line 4: slack is not a number: 9.9ps
   bad endpoint table rejected

2 Slack by clock
================

The worst slack of each clock, in ps, with the failing endpoints and their
TNS where there are any. Setup comes from SS, hold from the corner named.
Bounded crossings (set_max_delay) are given as their own row.

.. code-block:: text

   hase_lane        setup SS func   setup SS shift   hold SS func/shift   hold FF func/shift
   clk_host         -3.8 (2, -4.6)  +2444.2          +44.7                +12.3
   clk_line         +165.2          +2401.8          +38.3                +17.0
   crossings        +202.7          +202.7           no hold check        no hold check

   hase_gbx
   clk_host         -10.4 (2, -13.5) +2387.5         +34.4                +13.8
   clk_line         +36.4           +2374.2          +43.3                +14.5
   clk_axi          +185.5          +2675.1          +39.8                +15.5
   crossings        +209.8          +209.8           no hold check        no hold check
   recovery         +497.6          none

Shift mode gives the same worst hold slack as the functional mode at both
levels and corners. No endpoint at either level, mode or corner has hold
slack below +10 ps, so the hold tables are empty.

3 Kinds of path
===============

Every endpoint below +50 ps at SS in the functional mode, by kind. Shift
mode has none. Kinds not named have no endpoint below +50 ps, so the
crossings, the ports and memory reads stand above it at both levels.

.. code-block:: text

   level      clock     kind                        endpoints  failing  worst (ps)  TNS (ps)
   hase_lane  clk_host  memory write                        7        2        -3.8      -4.6
   hase_lane  clk_host  register u_lane_bist               13        0        +2.4       0.0
   hase_gbx   clk_host  memory write                       63        2       -10.4     -13.5
   hase_gbx   clk_host  register u_lane_align              10        0       +14.2       0.0
   hase_gbx   clk_host  register u_mbist_ctrl               5        0       +26.4       0.0
   hase_gbx   clk_host  u_mbist_ctrl to u_deskew            1        0       +43.5       0.0
   hase_gbx   clk_host  register u_deskew                   4        0       +45.3       0.0
   hase_gbx   clk_line  partition boundary                  2        0       +36.4       0.0

4 Flat timing
=============

The project's flat check first failed every session on the grade's
constraints before timing anything:

.. code-block:: text

   FAIL func SS: log: Error: flat_timing.tcl, 306 partition constraints in u_lane0:
     couldn't open "./clocks.tcl": no such file or directory

The check evaluates the partition's constraints in an interpreter of its
own, where ``[info script]`` did not name the file, so the source of
clocks.tcl beside it resolved to the working folder. The check now sets
the script's name while it reads each file, and ``make speed-flat`` runs it
on the grade's constraints as they stand. It times the top with its four
partitions as follows, in ps:

.. code-block:: text

   mode   corner check      worst        TNS  failing  endpoints
   func   SS     setup     -10.41     -31.78       10      53174
   func   SS     hold      +34.39       0.00        0      52821
   func   FF     hold      +12.35       0.00        0      52821
   shift  SS     setup    +202.67       0.00        0      53168
   shift  SS     hold      +34.39       0.00        0      52821
   shift  FF     hold      +12.35       0.00        0      52821

The ten failing endpoints are the top's two and each partition's two, and
the TNS is their sum. The worst partition-to-chip path is u_lane2's at
+41.6 ps, against +36.4 ps that the top gives on the partition's view.
The check's verdict is FAIL for func SS on the slack alone and PASS for
the other three runs.

5 Worst paths
=============

Both failing groups are the memory BIST's select fanning out to register
file inputs. They are logic-dominated, and about a third of their delay is
hold buffers:

.. code-block:: text

   level      start                   end                                         logic  wire  hold buffers  skew
   hase_lane  u_lane_bist.select_q[1] u_interleaver.g_branch[1] memory ren_in     623.2   6.7         240.3  +12.5
   hase_gbx   u_mbist_ctrl.select_q   u_deskew.g_lane[3].g_slot[2] wdata_in[20]    635.8  21.3         224.5  -16.0

In the partition the select (SDFHx1) drives six hold buffers (BUFx2 and
BUFx4), seven rebuffers (BUFx3, INVx1, INVx2) and one AO32x1 into the
interleaver memory's read and write enables and address. The path ends at
the memory's 50 ps setup, and its capture clock arrives 12.5 ps late,
reconvergence credit included. At the top the select (SDFHx4, SLVT) drives
a BUFx12f rebuffer tree with two slew buffers and an OA21x2 into the
deskew memories' write data, through six hold buffers. Its launch
register sits 451 ps down a tree 12 buffers deep, while the memory's clock comes
through the host gate of u_lane_control at 423 ps, so the skew costs
16 ps. Wire is 1% to 3% of the delay on both paths. The hold slack at FF
is +12.3 ps in the partition and +13.8 ps at the top, so the hold
buffers leave little to take back on the same nets.

The near-failing groups are the same select at the other 61 deskew memory
pins, the coarse offset of u_lane_align (+14.2 ps, 582 ps logic, launch
23.5 ps later than capture), u_mbist_ctrl's state register (+26.4 ps,
45.7 ps of skew against it), and, on clk_line, the top's scan outputs from
u_lane1 and u_lane2 (+36.4 ps), whose delay is inside the partition's view.

6 Not checked
=============

TT was not timed. Endpoints above the table limits are not in the tables,
so a kind's worst slack is known only where it falls below +50 ps setup
or +10 ps hold, and the clock table in section 2 gives the rest. The
skew column is computed from the launch register's clock pin, because the
router's own path skew (41.0 ps on the top's worst path) does not match
its report (16.0 ps).
