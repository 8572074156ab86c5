=================================================
hase_lane sign-off 10: the partition on frozen RTL
=================================================

1 Run
=====

The partition was laid out again on the RTL of commit 48eda5a, whose
elastic buffer flags an overflow at a fill of 236 slots in place of 252
(Hase-GBX specification, section 5.5), and then run whole through sign-off
with ``--record`` at commit 95e1118. The layout used 4 threads.

2 Slew on the scan enable tree
==============================

The first layout on the new RTL failed one check in a sign-off run of the
layout groups:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 13 pins over; worst rebuffer43/A 0.349 ns (at most 0.32)

All 13 pins lay on the scan_en tree, behind one INVx1 that drove twelve
inverters. The enable is held constant by case analysis in both modes, so
the flow's timing gave that tree a slew of about 20 ps and never repaired
it. The global-routing stage now lifts the scan constants while it repairs
slew and capacitance after timing repair, with a 15% slew margin, and the
router's repair rounds after detailed routing keep the same margin. The
partition's worst slew at SS is now 0.256 ns.

3 Result
========

The whole run gave SIGNOFF PASS with 27 checks passing and seven not
applicable. The table below compares it with the run of record on the
earlier RTL (hase_lane signoff 09).

============================== ============== ==============
Figure                         signoff 09     signoff 10
============================== ============== ==============
Setup slack, SS                +274.8 ps      +285.7 ps
Hold slack, FF                 +11.1 ps       +9.7 ps
Static drop, VSS (limit 0.4%)  0.368%         0.374%
Power, workload (TT)           30.45 mW       30.42 mW
Placed cells (routed)          15,081         14,760
Die                            106.218 x      106.164 x
                               72.090 um      72.090 um
Coverage, lines / branches     100% / 99.1%   100% / 99.1%
Mutants, all / control         30/30, 14/20   30/30, 14/20
============================== ============== ==============

The clock check found a register skew of 26.6 ps against 60 and port
registers within 5.2 ps of their mean. Macro power was 19.95 mW (the
specification's figures plus 0.129 mW of leakage a memory, estimates).
The control mutants stand exactly at their limit of 70%, with the six
survivors listed among the open items.
