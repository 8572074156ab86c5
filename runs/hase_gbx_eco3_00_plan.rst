==================================================
hase_gbx ECO 3, plan 00: the change and its timing
==================================================

1 Run
=====

``make eco3-plan`` read the top's routed layout of release 1.2, rebuilt by
make from a clean build folder at commit ``af02dad``, with the constraints of
ECO 3 (4 threads, 4 s). It finds the pin to move and the nets of the
synchronized AXI reset by query, times the five handshake outputs on the
extracted layout, then again with every wire estimated from the placement,
before and after the pin is moved in memory. The report is
reports/eco3_plan.rpt beside the layout.

.. code-block:: text

   synchronizer stage 2    u_reset_axi.stage2_q$_DFF_PP0_ (QN)
   port_live gate          _28293_ (OR2x2_ASAP7_75t_R)
   pin moved               _28293_/A
   from net                net8554 (from rst_axi_n, 3 pins)
   to net                  _09841_ (1 cells after the synchronizer, 2.71 um from the pin)
     net                              driver                    loads  cells  distance um
     net2730                          rebuffer2730                 24      3         2.22
     _09841_                          _28292_                       4      1         2.71
     net2729                          rebuffer2729                  3      2         6.71
     net2731                          rebuffer2731                  4      3        11.33

2 First plan and review
=======================

The first plan took the nearest net, ``net2730``, after two buffers of the
reset tree. Timed the same way it gave the valids +345.5 and +333.4 ps of
setup slack at SS and the readies +309.5 to +336.3 ps. The review of the
plan (Hase-GBX design review, R38) pointed out that ``_09841_``, 0.49 um
farther, sits two buffers nearer the synchronizer. The rule became the net
fewest cells after the synchronizer within 5 um of the pin, and the figures
below are those of ``_09841_``.

3 Figures
=========

Worst setup slack at SS and hold slack at FF of the paths from the
synchronizer's second stage to each output, in ps. The estimate is within
5 ps of the extraction on the released paths.

============== ===================== ===================== =====================
Output         released, extracted   released, estimated   moved, estimated
============== ===================== ===================== =====================
axi_bvalid     none                  none                  +451.1 / +91.6
axi_rvalid     none                  none                  +439.0 / +96.4
axi_awready    +488.3 / +65.8        +492.1 / +64.5        +424.0 / +62.0
axi_wready     +476.9 / +69.3        +481.8 / +67.7        +413.8 / +65.0
axi_arready    +447.1 / +85.1        +450.6 / +83.8        +441.6 / +87.1
============== ===================== ===================== =====================

With clear arcs on, the latest fall of the outputs after ``rst_axi_n`` at SS
moves from 167.6 to 380.7 ps for ``axi_bvalid`` and from 319.9 to 376.6 ps
for ``axi_awready``, and stays under 391 ps for all five.

4 Not run
=========

The plan does not time the shift mode; the stage does (hase_gbx ECO 3,
layout 01).
