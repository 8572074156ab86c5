=========================================
hase_gbx sign-off 11: the top passes whole
=========================================

1 Run
=====

The top's layout of record (hase_gbx layout 10: frozen RTL, bumps of both
nets in every column, the partition of hase_lane signoff 10) was run whole
through sign-off with ``--record``. The first whole run failed one item:

.. code-block:: text

   FAIL  ir       pending/drop/VSS: nothing fails under the pending row hase_gbx:ir:drop/VSS: remove the row

Its drop check passed, so the row was taken off the open list at commit
4183e0b, and the second whole run, on the same layout and inputs, gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 732 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hase_gbx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 Figures
=========

The table below compares the run with the top's run of record on the
earlier RTL and bump plan (hase_gbx signoff 09).

================================ ============== ==============
Figure                           signoff 09     signoff 11
================================ ============== ==============
Verdict                          OPEN           PASS
Setup slack, func SS             +122.7 ps      +125.1 ps
Setup slack, shift SS            +300.0 ps      +339.4 ps
Hold slack, FF (both modes)      +9.2 ps        +11.8 ps
Static drop VDD / VSS (2.0%)     1.36% / 2.40%  1.57% / 1.82%
Power, workload (TT)             207.9 mW       206.3 mW
Macro power (estimate)           153.9 mW       153.8 mW
Top's own cells, routed          42,941         42,120
Router markers, DRC markers      0, 0           0, 0
Coverage, lines / branches       99.3% / 98.4%  99.3% / 98.4%
Mutants, all / control           26/30, 19/20   26/30, 19/20
================================ ============== ==============

The worst setup path runs from the BIST controller's pattern register to a
deskew memory's write data. The clock check found port registers within
9.0 ps of their mean arrival on clk_host and a clock slew of 27.0 ps at TT.
The worst VSS drop lies at the supply pins of u_lane1, 12.8 mV, whose
centre stands 50 um from the nearest ground bumps. The partition's own run
(hase_lane signoff 10) was found and passed.
