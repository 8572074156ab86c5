===================================================
hase_lane layout 04: abstract, timing views, chains
===================================================

1 Run
=====

The abstract stage was added after detailed placement. It writes the LEF
abstract of the partition and one Liberty view for each of the SS, FF and
TT corners, each view in a session that holds that corner's libraries
alone and reads the functional constraints without driving cells. The
views went into the first top placement (hase_gbx layout 02).

2 Result
========

The abstract blocks M1 to M6 over the whole outline (103.572 x 70.470 um).
Its signal pins stay on the west and east edges on M4 and M6, and its
supply pins are the thirteen M6 strap pairs. The views carry distinct
clock-to-output delays, 175.5 ps at SS and 82.0 ps at FF for
``line_word[0]`` into the smallest load. Each session warned once that the
timing model leaves out path exceptions given with -through or -to, so it
may be too tight (the tool's line is kept with the tools' log excerpts).

Every exception of the partition lies between two of its own registers, so
none of them reaches a pin arc.

The first top placement then failed only on the functional-mode paths from
the partitions' ``scan_out`` pins to the top's scan ports at the south
edge. The partition's chains were walked in columns from the edge of their
ports, so each chain ended on the far side of the partition and its
``scan_out`` pin had a long internal wire.

3 Change
========

Each chain now walks out through one half of its band and back through
the other, so that it starts and ends next to its ports. The table below
gives the clock-to-output delay of each scan output in the SS view (input
slew 0, smallest load) and the partition's own slack at detailed
placement.

================================= ============ ============
Figure                            columns      out and back
================================= ============ ============
scan_out[0] clock to output (ps)  249.9        117.9
scan_out[1] clock to output (ps)  236.7        158.7
scan_out[2] clock to output (ps)  182.3        143.7
scan_out[3] clock to output (ps)  215.3        140.3
clk_host worst slack (ps)         +213.3       +244.7
clk_line worst slack (ps)         +264.9       +297.6
cells                             12,155       12,173
================================= ============ ============

4 Not checked
=============

The views rest on placement with ideal clocks, so they carry no clock tree
insertion delay, and all timing through the register files rests on their
typical view with its 10 % derate (estimates). The views were not compared
with a routed partition.
