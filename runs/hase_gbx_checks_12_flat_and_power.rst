==================================================
hase_gbx checks 12: flat timing, flat drop, power
==================================================

1 Run
=====

The project's own checks across the hierarchy were run on the layouts of
record (hase_lane signoff 10, hase_gbx layout 10) and on the rail maps of
the two whole sign-off runs, at commit 95e1118 with the flat drop taken
from hase_gbx signoff 11. Each was first seen to reject its bad case.

2 Flat timing
=============

``make flat-timing`` extracted both routed databases and timed the top
netlist with the four partition netlists and their parasitics, with the
partition's 14 crossing exceptions moved under each instance. All four runs
passed, with no unannotated net that has a load. The table below gives the
worst slack of every endpoint (ps).

====== ====== ========= ========= ===========
Mode   Corner setup     hold      endpoints
====== ====== ========= ========= ===========
func   SS     +120.09   +41.39    53,049
func   FF     +362.62   +12.01    53,049
shift  SS     +331.26   +41.39    53,038
shift  FF     +587.47   +12.01    53,038
====== ====== ========= ========= ===========

Timing inside each partition equals that of the partition alone, and the
top's own paths match its final report within 0.05 ps, so the 4 to 6 ps of
hold that a flat run can lose did not appear. At SS each partition's mean
register arrival lay 11.6 ps before to 6.9 ps after the top's, at FF 6.0 ps
before to 4.3 ps after. The bad cases (a 50 ps budget on one partition
input, a partition exception on missing cells and a missing partition
SPEF) were each rejected for their own fault. Extraction is one set of RC
rules for both corners, without crosstalk.

3 Flat drop
===========

``make flat-ir`` added each partition's worst drop from its own run
(1.67 mV on VDD, 2.62 mV on VSS) to the top's drop at each copy's pins.
The table below gives the worst of each rail.

====== =========== ========== ========== ========== ===============
Rail   where       pins (mV)  own (mV)   flat (%)   at 1.25 x (%)
====== =========== ========== ========== ========== ===============
VDD    top cells   11.01      0          1.574      1.967
VDD    u_lane3     7.32       1.67       1.285      1.606
VSS    u_lane1     12.77      2.62       2.198      2.747
VSS    top cells   11.78      0          1.683      2.104
====== =========== ========== ========== ========== ===============

The limit of 2.4% (3% at 1.25 times the virus power) is met on both rails.
The same script on the maps of hase_gbx signoff 09, with bump columns of
one net, gave 2.771% on VSS at u_lane3.

4 Power and switching
=====================

``make power-activity`` ran the testbench's idle, virus and random-data
runs on the final netlists of both levels and read each window's net
activity into a power session at TT with both levels' parasitics, every
pin annotated. The standard-cell power is below.

============ ============ ========== ==============
Run          all (mW)     top (mW)   a partition
============ ============ ========== ==============
virus        129.01       53.43      18.79 to 18.99
random data  101.51       36.34      16.29 to 16.30
idle         4.59         4.22       0.09
============ ============ ========== ==============

Idle is 3.56% of the virus's standard-cell power, against 15%. In the idle
run 16,326 nets of the gated blocks stay unknown over the whole window in
the four-state simulation and count as still. The simulation has no
delays, so glitches are missing from both payloads.

Every realignment shifter output (192 a lane) switched 0.9987 to 1.0002
times a host cycle with the virus. The XOR, XNOR and full-adder sum cells in
the fan-in of the staging (300 a lane) and encoder (6 a lane) registers
switched about 0.5 times a cycle with either payload, but the check, which
asks for at least the random-data rate, failed in four of eight units:

.. code-block:: text

   FAIL u_lane0 staging XOR cells: mean toggles per host cycle 0.4961 virus, 0.4999 random data (ratio 0.992, at least 1.00)
   FAIL u_lane2 staging XOR cells: mean toggles per host cycle 0.4934 virus, 0.5004 random data (ratio 0.986, at least 1.00)
   FAIL u_lane3 staging XOR cells: mean toggles per host cycle 0.4914 virus, 0.4993 random data (ratio 0.984, at least 1.00)
   FAIL u_lane1 encoder XOR cells: mean toggles per host cycle 0.5006 virus, 0.5047 random data (ratio 0.992, at least 1.00)

With the virus 6 to 13 staging XOR cells a lane never switch, against none
with random data, and each cell's rate is a multiple of 0.2, a pattern of
five words from the repacker. The payload is the specification's random
pattern inverted every word, and it was not tuned to pass; the item stays
open. The virus's standard-cell power is 27% above that of random data.
