===================================================================
hase_gbx layout 05: partition at depth six, scan ports in func mode
===================================================================

1 Run
=====

The top was placed again on the partition of run hase_lane layout 05
(staging depth six, line-side control pins on the partition's west edge),
with its abstract and timing views rebuilt from that partition. Both runs
used 8 threads.

2 First attempt
===============

With the functional-mode scan budget at 40% of the period, clk_line
missed by 32.5 ps at detailed placement on two endpoints, both functional
scan outputs of the north partition:

.. code-block:: text

   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk_line)
   Endpoint: scan_out[3] (output port clocked by clk_line)
   ...                                          -32.51   slack (VIOLATED)

The scan ports sit on the south edge, about 300 um from ``u_lane0``. With
``scan_en`` held at 0 these ports carry no data in the functional mode, and
their real budget is shift mode's 2,000 ps, so the functional share was
lowered to a tenth of the period in the constraints and in the sign-off
settings, with the reason beside each.

3 Result
========

The table below gives detailed placement at SS with ideal clocks.

=========== ========== ============================================================
Clock       worst      worst path
            (ps)
=========== ========== ============================================================
clk_host    +171.0     g_align[0].u_lane_align.offset_fine_q[0] to offset_fine_q[1]
clk_line    +178.4     u_lane0 to scan_out[3] (functional scan output)
clk_axi     +436.1     u_axi_regs.r_data_q[9] to axi_rdata[9]
=========== ========== ============================================================

The top's own cells number 35,624 after placement (8,244 registers, 8,238
of them on four chains, 8,415 buffers), beside 12 memories and the four
partitions. The floorplan and scan check passes. Clock trees, hold repair
and routing are not run yet.
