============================================
hase_gbx ECO 3, layout 01: metal-only change
============================================

1 Run
=====

``make eco3-final`` took the top's routed database of ECO 2, which make
rebuilds, synthesized the patched RTL for the equivalence check, and ran the
two stages with 8 threads: ``m1_metal`` (about 20 s) and ``m2_final``. The
clean checkout of hase_gbx signoff 18 (commit ``9734d57``) and the
development run before it gave the same reports, word for word.

The stage found the change by query, as the plan did:

.. code-block:: text

   port_live gate          _28293_ (OR2x2_ASAP7_75t_R)
   pin moved               _28293_/A
   from net                net8554 (from rst_axi_n, 3 pins)
   to net                  _09841_ (1 cells after the synchronizer, 2.71 um from the pin)

With every cell locked, fill included, it moved the pin, removed the wires
of both nets and routed them again with the router's incremental global and
detailed routing on M2 to M7. Fill was not taken out, since no cell moves.

.. code-block:: text

   ==== m1_metal
                                    before      after
   setup SS (ps)                    +107.5     +107.5
   hold FF (ps)                      +13.8      +13.8
   pins moved                                       1
   nets rewired                                     2
   cells added                                      0
   cells removed                                    0
   cells moved                                      0
   cells resized                                    0
   router markers                                   0
   nets without wire                                0

2 Before and after
==================

Release 1.2 is hase_gbx signoff 17; ECO 3 is the whole sign-off run of
signoff/hase_gbx_eco3.toml and the project's own checks in hase_gbx signoff
18. The handshake rows are the stage's own reports
(reports/modes_*.rpt), extracted, for the worst path of each output.

======================================= ================= =================
Figure                                  Release 1.2       ECO 3
======================================= ================= =================
setup, func SS, flow (ps)               +107.5            +107.5
hold, FF, flow (ps)                     +13.8             +13.8
setup, func SS, sign-off (ps)           +110.53           +110.53
hold, FF, sign-off (ps)                 +13.06            +13.06
flat timing, setup SS / hold FF (ps)    +107.49 / +12.35  +107.49 / +12.35
AXI outputs, setup func SS (ps)         +447.1 to +499.7  +406.1 to +444.7
AXI outputs, hold func FF (ps)          +59.0 to +76.8    +59.0 to +76.8
AXI outputs, setup shift SS (ps)        +2,684.7 to       +2,675.1 to
                                        +2,737.3          +2,737.3
fall after rst_axi_n, SS (ps)           167.6 to 368.2    377.6 to 393.9
static IR drop, VDD / VSS               1.2593% / 1.586%  1.2593% / 1.586%
flat static IR drop (at 1.25 x)         1.829% (2.286%)   1.829% (2.286%)
power at the virus window, TT           243.127 mW        243.127 mW
scan chains 16 to 19                    3,607, 3,608,     unchanged
                                        828, 204
timed endpoints, sign-off               38,221            38,216
wire length, sign-off                   284,692 um        284,694 um
cells of the top                        44,577            44,577
======================================= ================= =================

The top's worst paths, drop and power are unchanged. The five endpoints
fewer are the ``port_live`` gate inputs, which the bound from
``rst_axi_n`` made path ends in release 1.2. The readies lose 12 to 71 ps
and the valids 51 to 66 ps of setup slack, because their ``port_live``
input is now a clocked path from the synchronizer; each keeps over 400 ps.
Hold at the outputs keeps its range, ``axi_awready`` losing 0.6 ps and
``axi_wready`` 0.3 ps. The wire grows
by 2 um.

3 Nets routed again
===================

Only the two rewired nets, ``net8554`` and ``_09841_``, were laid again,
and the router touched no neighbour: sign-off counts 2 nets rerouted
against the goal of 4. The [frozen] items ports, netlist, clock_tree,
logic, placement, base_layers, pins, pin_order and outline pass, with
``_28293_`` excepted from the netlist item and the five outputs from the
logic item, and the layers V0, V7, M8, V8 and M9 are unchanged.

Held first with M1 as well, sign-off failed ``layer/M1`` on the two new V1
vias (``VIA12 new at 24.705 2.277`` on ``_09841_`` and at 15.741 2.349 on
``net8554``), whose bottom enclosure is M1. The layer comparison of the two
GDS files (``make eco3-layers``) shows that the M1 mask is unchanged:

.. code-block:: text

   top cell hase_gbx: 16 instances and 3 windows differ
   changed M2 (20/0): 3 windows differ, first at 16.896 2.367
   changed V1 (21/0): 2 windows differ, first at 16.896 2.367
   changed V2 (25/0): 3 windows differ, first at 16.896 2.367
   changed M3 (30/0): 3 windows differ, first at 16.896 2.367
   changed V3 (35/0): 2 windows differ, first at 16.896 2.367
   changed M4 (40/0): 1 windows differ, first at 16.896 2.367
   layer xor: PASS, only M2, V1, V2, M3, V3, M4 differ

The configuration holds V0 and V7 to M9 and leaves M1 to that comparison,
which fails on a copy of the GDS with one M1 box added (``FAIL M1 (19/0)``).

4 Not checked
=============

The change is judged at zero delay in the benches; the outputs' fall at the
assertion is given by the timer with clear arcs on, and the window in which
the master and the block can disagree at the assertion is not simulated
(Hase-GBX design review, R35).
