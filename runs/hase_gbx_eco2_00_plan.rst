==============================================
hase_gbx ECO 2, plan 00: figures of the plan
==============================================

1 Run
=====

``make spare-plan`` ran on the routed layouts of ECO 1, rebuilt in a clean
checkout of commit ``6cdf8af`` by ``make signoff``, single-threaded, in
about 80 minutes. It prints the figures of the Hase-GBX specification,
section 13.4: the delay that a spare 25 um away adds to a path, for every
spare type against every driver type of both layouts, and on each level's
worst path with that path's own drivers. Its output, less the command line,
is below.

.. code-block:: text

   SS, derate 1.05, 32.3 ohm/um and 0.173 fF/um, endpoint SDFHx1_ASAP7_75t_R:D, 20 ps into the driver; 153 driver types of the layouts

   spare at 25 um          driver  wires  put in   swap swap x1.5  RVT-SLVT   worst driver
   AND2x2                   137.4    3.1   219.8  186.4     274.8      11.7   FAx1_ASAP7_75t_R
   AND3x1                   139.2    3.2   236.1  198.5     293.6      14.7   FAx1_ASAP7_75t_R
   AND4x1                   139.3    3.2   246.0  199.2     295.4      19.8   FAx1_ASAP7_75t_R
   AO21x1                   138.6    3.2   225.4  190.2     281.0      13.6   FAx1_ASAP7_75t_R
   AO221x1                  137.2    3.1   247.1  198.3     296.2      20.5   FAx1_ASAP7_75t_R
   AO22x1                   134.4    3.1   233.7  191.3     286.0      16.2   FAx1_ASAP7_75t_R
   AO32x1                   136.6    3.1   245.4  196.1     290.5      19.6   FAx1_ASAP7_75t_R
   AO331x1                  139.6    3.2   258.0  197.4     292.0      25.6   FAx1_ASAP7_75t_R
   AO332x1                  139.2    3.2   262.2  196.4     291.5      27.8   FAx1_ASAP7_75t_R
   AO33x2                   137.4    3.1   258.4  192.4     285.4      26.9   FAx1_ASAP7_75t_R
   AOI21x1                  155.6    3.5   242.9  223.9     325.4       6.7   FAx1_ASAP7_75t_R
   BUFx2                    137.9    3.1   215.7  184.2     271.5      11.4   FAx1_ASAP7_75t_R
   INVx1                    140.2    3.2   226.0  211.5     317.0       5.3   FAx1_ASAP7_75t_R
   NAND2x1                  151.1    3.4   247.0  227.1     332.2       5.9   FAx1_ASAP7_75t_R
   NOR2x1                   152.1    3.4   237.2  219.3     320.6       6.7   FAx1_ASAP7_75t_R
   OA211x2                  137.1    3.1   258.4  199.4     295.2      21.3   FAx1_ASAP7_75t_R
   OA21x2                   139.0    3.2   223.4  184.7     271.8      14.8   FAx1_ASAP7_75t_R
   OA332x1                  139.2    3.2   267.7  204.2     300.5      26.3   FAx1_ASAP7_75t_R
   OAI22x1                  157.4    3.5   249.1  227.4     329.2       6.9   FAx1_ASAP7_75t_R
   OR2x2                    137.3    3.1   218.8  181.0     268.3      14.9   FAx1_ASAP7_75t_R
   OR3x1                    139.2    3.2   239.7  192.8     285.0      20.1   FAx1_ASAP7_75t_R
   XOR2x2                   150.4    3.4   251.6  199.7     287.4      18.9   FAx1_ASAP7_75t_R

   driver                       swap swap x1.5   worst spare
   FAx1_ASAP7_75t_R            227.4     329.2   OAI22x1
   FAx1_ASAP7_75t_L            176.2     261.4   NAND2x1
   AOI221x1_ASAP7_75t_R        116.9     174.1   NAND2x1
   AOI211x1_ASAP7_75t_R        115.4     172.8   NAND2x1
   DFFASRHQNx1_ASAP7_75t_R     102.8     142.4   NAND2x1
   SDFHx1_ASAP7_75t_R           97.1     146.4   NAND2x1
   SDFHx1_ASAP7_75t_R           97.1     146.4   NAND2x1
   hase_gbx worst path: a swap 25 um away, wire 1.0 x Manhattan, adds up to 56.2 ps (OA21x2 driving NAND2x1), +54.7 ps left
   hase_gbx worst path: a swap 25 um away, wire 1.5 x Manhattan, adds up to 87.9 ps (BUFx2 driving NAND2x1), +23.0 ps left
   hase_gbx worst path: an added gate 25 um away, wire 1.0 x Manhattan, adds up to 118.1 ps (OA21x2 driving OA332x1), -7.2 ps left
   hase_gbx worst path: an added gate 25 um away, wire 1.5 x Manhattan, adds up to 144.9 ps (BUFx2 driving OA332x1), -34.0 ps left
   hase_lane worst path: a swap 25 um away, wire 1.0 x Manhattan, adds up to 97.1 ps (SDFHx1 driving NAND2x1), +24.2 ps left
   hase_lane worst path: a swap 25 um away, wire 1.5 x Manhattan, adds up to 146.4 ps (SDFHx1 driving NAND2x1), -25.1 ps left
   hase_lane worst path: an added gate 25 um away, wire 1.0 x Manhattan, adds up to 152.9 ps (SDFHx1 driving OA332x1), -31.6 ps left
   hase_lane worst path: an added gate 25 um away, wire 1.5 x Manhattan, adds up to 194.9 ps (SDFHx1 driving OA332x1), -73.6 ps left
   hase_gbx: a swap, every driver, wire 1.0 x Manhattan: fits 110.9 ps with groups up to 10 um away
   hase_gbx: a swap, every driver, wire 1.5 x Manhattan: fits 110.9 ps with groups up to 7 um away
   hase_gbx: an added gate, every driver, wire 1.0 x Manhattan: fits 110.9 ps with groups up to 5 um away
   hase_gbx: an added gate, every driver, wire 1.5 x Manhattan: fits 110.9 ps with groups up to 3 um away
   hase_gbx: a swap, drivers other than full adders, wire 1.0 x Manhattan: fits 110.9 ps with groups up to 23 um away
   hase_gbx: a swap, drivers other than full adders, wire 1.5 x Manhattan: fits 110.9 ps with groups up to 15 um away
   hase_gbx: an added gate, drivers other than full adders, wire 1.0 x Manhattan: fits 110.9 ps with groups up to 10 um away
   hase_gbx: an added gate, drivers other than full adders, wire 1.5 x Manhattan: fits 110.9 ps with groups up to 6 um away
   hase_lane: a swap, every driver, wire 1.0 x Manhattan: fits 121.3 ps with groups up to 11 um away
   hase_lane: a swap, every driver, wire 1.5 x Manhattan: fits 121.3 ps with groups up to 7 um away
   hase_lane: an added gate, every driver, wire 1.0 x Manhattan: fits 121.3 ps with groups up to 6 um away
   hase_lane: an added gate, every driver, wire 1.5 x Manhattan: fits 121.3 ps with groups up to 4 um away
   hase_lane: a swap, drivers other than full adders, wire 1.0 x Manhattan: fits 121.3 ps with groups up to 25 um away
   hase_lane: a swap, drivers other than full adders, wire 1.5 x Manhattan: fits 121.3 ps with groups up to 17 um away
   hase_lane: an added gate, drivers other than full adders, wire 1.0 x Manhattan: fits 121.3 ps with groups up to 13 um away
   hase_lane: an added gate, drivers other than full adders, wire 1.5 x Manhattan: fits 121.3 ps with groups up to 8 um away

2 Reading
=========

The columns of the first table are, for a spare at 25 um and the worst
driver type of the layouts: the extra delay of the driver under the wire
and the spare's pin, the two wires' Elmore delay, the delay that the spare
adds as an extra gate, a swap for a gate of its own type (with a straight
wire and with 1.5 times its length), and the step from the RVT spare to an
SLVT gate of the same type. The worst driver is ``FAx1`` for every spare.
The lines that follow give the worst path of each level, and the distance
within which a fix fits the released worst slack. The specification takes
its figures from here.
