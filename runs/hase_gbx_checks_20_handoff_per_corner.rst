====================================================
hase_gbx checks 20: hand-off constraints by corner
====================================================

1 Run
=====

The hand-off now writes its constraints one mode and one corner a session,
``L_MODE_CORNER.sdc``, and reads each file back at its own corner against
the project's results of its writing session (commit ``9ab7a41``; the
layouts, the sign-off and the released design are unchanged). It was run
in the checkout of hase_gbx signoff 19, on its build of release 1.4 (the
layouts of ``make signoff`` at ``1fc54ab``), moved to ``9ab7a41``, with an
empty HOME:

.. code-block:: text

   make handoff        about 2 minutes, 4 threads a session
   make handoff-bad    about 5 seconds

Release 1.3's layouts were handed off the same way in a development
checkout (``make handoff HANDOFF_DIR=build/handoff13
HANDOFF_LANE_BUILD=build/eco2 HANDOFF_TOP_BUILD=build/eco3``).

2 Cause
=======

Up to ``9ab7a41`` one file a mode was written in a session with SS, TT and
FF loaded. ``at_mean_arrival`` then picks one register clock pin for all
three corners, and the reference results of that session carry the
several-corner mixing of clock latency that 'signoff help closing' names
for generated clocks. Sign-off times each corner in a session of its own,
where the project's constraints pick that corner's own pin. On release
1.4 the partition's ``func`` file read back at FF gave the worst setup
slack of ``clk_host`` 479.61 ps against that reference's 479.64 ps
(hase_gbx signoff 19, section 3), and 11 of 12 view lines passed.

The pins that the project's constraints pick at each corner alone, and so
the hand-off files of release 1.4, are below (the shift files take the
same pins):

===================== ===== =====================================================
File                  Clock Reference pin
===================== ===== =====================================================
hase_lane_func_ss     host  ``u_eb_read.read_data_q[143]$_DFF_P_/CLK``
                      line  ``u_staging.entry_q[770]$_DFF_P_/CLK``
hase_lane_func_tt     host  ``u_pad_sequencer.read_row[22]$_SDFF_PP0_/CLK``
                      line  ``u_repacker.pair_q[171]$_DFF_P_/CLK``
hase_lane_func_ff     host  ``u_pad_sequencer.read_row[22]$_SDFF_PP0_/CLK``
                      line  ``u_staging.entry_q[258]$_DFF_P_/CLK``
hase_gbx_func_ss      host  ``u_deskew.g_lane[0].bypass_q[140]$_DFF_P_/CLK``
                      line  ``line_word_q[665]$_DFF_P_/CLK``
                      axi   ``u_axi_regs.r_valid_q$_DFFE_PP_/CLK``
hase_gbx_func_tt      host  ``u_deskew.g_lane[3].extra_q[25]$_DFF_P_/CLK``
                      line  ``line_word_q[611]$_DFF_P_/CLK``
                      axi   ``u_axi_regs.r_data_q[8]$_DFFE_PP_/CLK``
hase_gbx_func_ff      host  ``g_align[3].u_lane_align.input_q[8]$_DFF_P_/CLK``
                      line  ``line_word_q[560]$_DFF_P_/CLK``
                      axi   ``u_axi_regs.r_data_q[20]$_DFFE_PP_/CLK``
===================== ===== =====================================================

The host pin of each file is the reference of 404 port delays in the
partition and 1,576 at the top (1,578 in ``shift``), the line pin of 428
and 1,572 (1,574). Beside the pins and a comment line that lists the
session's libraries, the three files of a mode are the same.

3 Result
========

Release 1.4, in the checkout of hase_gbx signoff 19:

.. code-block:: text

   PASS hase_lane  GDS      106.164 x 72.090 um, 82 cells, 6 fill masters
   PASS hase_lane  LEF      106.164 x 72.090 um, 419 pins (E M4:193 M6:4; W M4:194 M6:28), supply VDD VSS on M6, blockages LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP SLVTN SLVTP
   PASS hase_lane  Liberty  SS 0.63 V 840 arcs, TT 0.7 V 840 arcs, FF 0.77 V 840 arcs
   PASS hase_lane  Netlist  15215 cells, 4080 scan flops, 154 clock tree buffers
   PASS hase_lane  SPEF     15422 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   PASS hase_lane  SDC      func shift at SS TT FF (6 files), standard commands only, each read back at its corner without a warning, slack as with the project's constraints there
   PASS hase_gbx   GDS      159.894 x 317.520 um, 135 cells, 6 fill masters, hase_lane x4 with 283487 instances as in its own GDS
   PASS hase_gbx   LEF      159.894 x 317.520 um, 1691 pins (E M4:1 M6:769; S M5:151; W M4:768 M6:2), supply VDD VSS on M9, blockages LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   PASS hase_gbx   Liberty  SS 0.63 V 3313 arcs, TT 0.7 V 3313 arcs, FF 0.77 V 3313 arcs, hase_lane views as the top's layout read them
   PASS hase_gbx   Netlist  43897 cells, 8310 scan flops, 527 clock tree buffers, hase_lane x4 as a module, hase_lane.v beside it
   PASS hase_gbx   SPEF     45058 nets, every loaded driver annotated, rcx_patterns.rules at SS TT FF
   PASS hase_gbx   SDC      func shift at SS TT FF (6 files), standard commands only, each read back at its corner without a warning, slack as with the project's constraints there

The read-back of the partition's ``func`` file at FF, which failed
before, now gives what the project's constraints give with FF alone:

.. code-block:: text

   slack setup clk_host 479.61 0.00 0 7457
   slack setup clk_line 463.45 0.00 0 1439
   slack hold clk_host 9.05 0.00 0 7450
   slack hold clk_line 10.84 0.00 0 1395

Release 1.3's layouts give all twelve lines too, with the figures of its
earlier hand-off (15,695 and 44,593 cells in the netlists).

``make handoff-bad`` rejects its three cases. The new one, ``corner``,
reads the partition's ``func`` file of SS back at FF against FF's
reference. It must differ there, and does on the hold lines:

.. code-block:: text

   bad case source rejected
   bad case port rejected
   bad case corner rejected

   FAIL build/handoff/work/bad/corner: slack.rpt differs, read back: slack hold clk_host 8.23 0.00 0 7450
   FAIL build/handoff/work/bad/corner: slack.rpt differs, project: slack hold clk_host 9.05 0.00 0 7450

So a file read at a corner other than its own moves hold at FF by up to
0.8 ps, which is why each file goes with the analysis of its own corner.

4 Not run
=========

The sign-off and the layouts were not run again: neither changed, and the
hand-off reads the layouts without writing them.
