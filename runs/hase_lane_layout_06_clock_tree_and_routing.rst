===================================================
hase_lane layout 06: clock tree, routing and GDS
===================================================

1 Run
=====

The stages after detailed placement were added: clock tree (``6_cts``),
global route (``7_route_global``), detailed route (``8_route_detail``),
fill (``9_fill``) and the final stage (``10_final``), which writes the
routed database, DEF, netlist and GDS. From the clock tree on, every stage
holds the SS and FF libraries in one session, with the register files'
typical view in both, and repairs setup and hold at both corners. The
clock wires are estimated on M5. The register files' clock pins are taken
off before the tree is built and joined to the register tree afterwards,
and the two root clock gates are kept single. All runs used 8 threads,
and the flow from the netlist to GDS takes under a minute.

2 Router markers at one memory
==============================

The first detailed route closed with 457 markers, every one of them on M4
and M5 at the east edge of ``u_interleaver.g_branch[1].u_ram.u_macro``,
whose pins face east (MY).

.. code-block:: text

   Violations left: 246 Metal Spacing on M4, 99 Lef58SpacingEndOfLine on M4,
     51 Corner Spacing on M4, 48 Lef58EolKeepOut on M4, 10 Lef58EolKeepOut
     on M5, 3 Lef58SpacingEndOfLine on M5.
   violation type: Metal Spacing
     srcs: net:_04416_ inst:u_interleaver.g_branch\[1\].u_ram.u_macro
     bbox = (28.2400, 36.6240) - (28.3090, 36.6480) on Layer M4

The three interleaver memories stood 12.852 um apart, which is no whole
number of M5 track pitches (0.048 um). Branch 1's pin edge at 28.340 um
then had an M5 track 8 nm inside the memory, and the router's vias from
the pins onto that track broke the spacing to the memory's obstruction
and supply bars. Branches 0 and 2 were clean. The pin channel was widened
from 4.5 to 4.6 um, so that the memories stand 12.96 um apart, a whole
number of sites (0.054 um) and of M5 tracks, and every memory of a row
meets the tracks as its first one does.

========================== =============== ===============
Figure                     channel 4.5 um  channel 4.6 um
========================== =============== ===============
router markers             457             0
clk_host setup, SS (ps)    +207.4          +207.4
clk_line setup, SS (ps)    +285.4          +285.4
worst hold, FF (ps)        +11.5           +11.5
cells                      15,352          15,352
========================== =============== ===============

3 Result
========

The table below gives the first routed partition, which went into the
first whole sign-off run (hase_lane layout 07). Slack is the flow's own,
on estimated wires up to global route and on extracted wires after it.

============== ========= ========= ========= ========= ======== ========
Stage          SS setup  SS hold   FF setup  FF hold   overflow markers
               (ps)      (ps)      (ps)      (ps)
============== ========= ========= ========= ========= ======== ========
6_cts          +134.2    +34.1     +503.9    +15.0     -        -
7_route_global +203.1    +35.8     +525.8    +14.9     0        -
8_route_detail +207.4    +31.7     +516.5    +11.5     0        0
10_final       +207.4    +31.7     +516.5    +11.5     0        0
============== ========= ========= ========= ========= ======== ========

The tree has 162 buffers and an insertion delay of 259 to 264 ps on
clk_host and 224 to 227 ps on clk_line at SS, above the 150 to 200 ps
that the specification estimates. Hold repair added 1,629 buffers at the
tree and 299 at global route, mostly ahead of the memories' write and
address pins (50 ps of hold) and behind the input ports, whose minimum
input delay is 0. The routed partition has 15,352 cells.

4 Not checked
=============

The flow's slack rests on the register files' typical view with its 10 %
derate (estimates). The flow does not check the clock-pin slew at the
typical corner, which sign-off limits to 60 ps.
