=========================================================
hase_gbx low-power release, layout 01: both levels to GDS
=========================================================

1 Runs
======

``make lp-layout`` built the low-power release from release 1.3's sources
with the release's own patches (staging depth, fill mark, host inputs'
minimum delay, the virus payload and the bench's checks), the partition
first and then the top with the partition's views, in release 1.4's top
footprint. The partition is sized anew at 52% starting utilization and
keeps release 1.4's pin order. Both levels are sized by ECO 4's stage after
detailed routing. A partition takes about 5 minutes and the top about 10
with 8 threads. The power figures are the project's power check
(``make power-activity``) at TT over the virus window. The runs below each
decided something; each fix went into the next run.

=== ============================================ ================================================
Run Result                                       Cause and fix
=== ============================================ ================================================
1   four entries: partition 102.870 x 71.010 um, The legalizer had moved the east strip's leaf
    stack at release 1.4's pitch (channels       clock buffers past the partitions after the tree
    9.246 um); the top's sizing stopped: setup   (``clkbuf_6_0_0_clk_line`` to x = 48.9 um), and
    -102.3 ps at SS on ``line_data_3[30]``       their wires came back about 150 um long. The
    after 2,763 hold buffers at the line         reference register of the line outputs lay
    outputs                                      behind one of them, so every line output failed
                                                 hold after routing and its repair filled the
                                                 strip. The strip goes from 3.024 to 3.240 um,
                                                 as in the compact derivative.
2   the top's sizing stopped twice on            A buffer's input net had been merged away by a
    "dbITerm_connect: the object was             later removal, and then remade under its name by
    destroyed"                                   another put-back. The stage now finds the net by
                                                 name, or puts the buffer before its loads on the
                                                 net that holds them. Layouts that passed before
                                                 are unchanged.
3   four entries, both levels sized: 121.884 mW  Partition sized and top not: 123.603 mW. The
    at the virus (idle 4.228 mW), over 118.8 mW  top's sizing took 3,500 buffers out but saved
                                                 only 1.72 mW, and the partition's stage after
                                                 sizing put 651 hold buffers back at its 10 ps
                                                 margin. Release 1.4's payload drove the staging's
                                                 XOR cells at 0.534 toggles a host cycle, under
                                                 the 0.59 target. The release takes three
                                                 entries, a 5 ps hold margin after routing in the
                                                 partition, and a payload of its own.
4   three entries: partition 102.276 x 69.660    The partition's sign-off (first run on run 1's
    um, channels 9.828 um; 115.879 mW with       partition) failed only its port budgets, which
    release 1.4's payload, 116.246 mW with its   now allow the host inputs' 10 ps minimum. The
    own (idle 3.985 mW); flat timing clean       top failed the spare reach (``hold17671`` at
                                                 25.00 um), its port skew on ``clk_line`` (74 of
                                                 768 registers over 42.3 ps) and ten host pins
                                                 not level with their partitions. Its repair
                                                 after sizing put 1,590 hold buffers back at
                                                 10 ps.
5   three entries, of record: 113.400 mW (idle   The stack stands where every lane's pins of
    3.641 mW, 3.21%); every own check passes;    release 1.4 lie level with its partition, the
    partition sign-off passes                    spares are topped up after sizing, the top's
                                                 repairs after routing keep 5 ps, and the shift
                                                 mode takes the 10 ps minimum too.
=== ============================================ ================================================

2 Figures
=========

The table below gives the layouts at each step, from the layout reports and
the power check. Hold buffers are cells named by the hold repair.

===================================== ============ ============ ============ ============
Figure                                Run 3        Run 4        Run 5        Release
                                      (4 entries)                            1.4
===================================== ============ ============ ============ ============
Standard cells at the virus (mW)      121.884      116.246      113.400      124.563
Top (mW)                              51.974       50.570       48.791       50.912
One partition (mW)                    17.468       16.417       16.150       18.404
Idle (mW)                             4.228        3.985        3.641        3.766
Partition hold buffers                1,622        1,352        1,001        \-
Top hold buffers                      6,255        5,875        3,629        5,329
Buffers taken out, partition / top    484 / 3,500  556 / 2,269  556 / 2,553  480 / 696
===================================== ============ ============ ============ ============

The layout of record (run 5) keeps +76.2 ps of setup at SS in the
partition after sizing and +62.9 ps at the top; flat timing gives +62.90 ps
of setup at SS and +3.95 ps of hold at FF (a chip input into the top), the
top's paths into the partitions at least +34.07 ps at FF. The partition's
spares take 2.44% of its standard-cell area (farthest cell 23.30 um from a
group), the top's 2.90% (24.84 um).

3 Not run
=========

The earlier memory clock tap (section 13.9) was not tried, because the
budget is met without it and it would move setup into the memories on
their typical-only views. Gate-level runs of the bench's new checks were
not made; the locked bench runs on the final netlists in sign-off.
