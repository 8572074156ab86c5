=====================================================
hase_gbx ECO 5, layout 01: a new top for every build
=====================================================

1 Runs
======

ECO 5 repairs the top's resets and control crossing, so each build keeps
its routed partition and lays out a new top from synthesis to GDS in the
footprint of its shipped top (``make eco5-final BUILD=...``). The base
grade's, the speed grade's and the low-power release's tops take release
1.4's footprint, the compact derivative's its own. Each top takes about 10
minutes with 8 threads, most of it in the sizing stage after routing. The
repair went through four versions of the RTL while the tops were laid out;
the runs below each decided something.

=== ============================================ ================================================
Run Result                                       Cause and fix
=== ============================================ ================================================
1   low-power top, first RTL: to GDS             A reader who had no part in the repair showed
                                                 that its exchange resets reached logic that is
                                                 not reset off a ``clk_axi`` edge (design review
                                                 R108). The RTL was revised before any check ran
                                                 on this layout.
2   low-power top, second RTL: the sizing stage  Taking back the sizes of the worst path's cells
    stopped, "before routing the level keeps     found none to take back: the path had lost
    24.8 ps of setup and 9.9 ps of hold"         buffers, not sizes. For the tops of ECO 5 a
                                                 path short of the setup aim gets its buffers
                                                 back too (``recover_setup_puts_back``), which
                                                 the earlier builds do not set.
3   low-power top, second RTL: to GDS, 8 paths   The fix holds. Measuring that RTL for the
    mended before routing                        documents found R112 and R113, and the RTL was
                                                 revised again.
4   low-power top, third RTL: to GDS; handshake  A second reading found R114 and R115, and the
    fall 348.1 ps at SS; crossings, frozen and   RTL was revised a last time.
    structure pass at sign-off
5   all four tops, final RTL                     Of record until the clean run: the figures of
                                                 hase_gbx signoff 23.
=== ============================================ ================================================

2 The shipped tops' handshake fall
==================================

``make axi-reset-bound AXI_RESET_SYNC=u_reset_axi`` timed the shipped tops
with clear arcs on (hase_gbx checks 24). Two miss the interface's 394 ps:

================= ============ ===========================
Top               Worst fall   Output
================= ============ ===========================
Release 1.4       500.0 ps     ``axi_arready``
Speed grade       242.0 ps     ``axi_rvalid``
Compact           319.0 ps     ``axi_arready``
Low-power release 520.7 ps     ``axi_wready``
================= ============ ===========================

On release 1.4, ECO 4's sizing took out the two buffers that had kept 25
register loads off the synchronized reset net at the output gates, and the
inverter there went from 36.9 to 100.8 ps. The low-power top's synchronizer
output carried a branch 58 um north. The tops of ECO 5 drop the outputs
with a synchronizer of their own.
