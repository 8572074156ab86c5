=========================================================
hase_gbx layout 08: bounded crossing into the line resets
=========================================================

1 Run
=====

Lane control's line half now asserts the partitions' line resets from the
host's held lane mask when it opens the lanes (commit 8a99514, which lets
disabled partitions leave reset and close their gates). The whole run of
layout 07 found that new crossing unbounded:

.. code-block:: text

   fail setup/func/SS: -0.26883 ns (at least 0),
        u_lane_control.active_mask_q[1]$_DFFE_PP_/QN to
        u_lane_control.line_reset_n_q[1]$_DFFE_PP_/D; 4 of 18272 endpoints miss

The mask is held by the host half while its wake request is up, and the
line half takes it when the synchronized request rises, the same
qualified crossing as the line half's mask register. The reset registers
joined that crossing's set_max_delay of one line period (with its hold
check dropped) in both modes, and the top was rebuilt from synthesis to GDS
at commit 9cb0108.

2 Result
========

``signoff run signoff/hase_gbx.toml --only timing`` on the rebuilt layout
passed all eight timing checks, 39 of 39 slack items among them. The table
below gives its figures.

========================= ==================
Figure                    Value
========================= ==================
setup slack, func SS      +122.7 ps
setup slack, shift SS     +300.0 ps
hold slack, worst (FF)    +9.2 ps
clock skew                15.9 ps
port registers from mean  7.1 ps
clock-pin slew, TT        27.2 ps
========================= ==================

After routing the top holds 42,941 of its own cells, 15,658 of them
buffers, beside 12 memories and the four partitions. The other checks of
the whole run were not repeated on this layout.
