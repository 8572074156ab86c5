==============================================
hase_lane layout 05: staging depth set to six
==============================================

1 Run
=====

The partition was synthesized and placed at a staging depth of six, in
place of the four of the first pass, and its line-side control pins
(``ctl_line_*``, ``sched_*``, ``rst_line_n``) were moved from the east
edge to the west edge, facing the lane control and the pad scheduler of the
top. Both runs used 8 threads.

2 Cell counts
=============

The planned size of a partition is 20,000 placed cells, and the staging
depth may be set from 3 to 6 after the first synthesis. The table below
gives the counts, without taps and memories.

============ =============== ============= ================ ==============
Depth        synthesized     registers     placed, scan     area (um2)
============ =============== ============= ================ ==============
4            10,647          3,513         12,155           3,848
6            11,663          4,029         13,260           4,066
============ =============== ============= ================ ==============

The counts at depths 3, 5 and 6 of a synthesis with the hierarchy kept
were 10,734, 11,757 and 12,260 against 11,276 at depth 4, so an entry adds
about 500 cells. Depth 6 gives the placed count nearest 20,000, so it is
the depth of record. No depth reaches the plan, so the specification's
planned size is corrected to the placed count and nothing is padded.

3 Result
========

Detailed placement at SS with ideal clocks meets both clocks: clk_host
+261.8 ps at ``u_staging.entry_q[762]`` and clk_line +299.1 ps at
``u_eb_read.written_units_q[0]``, worst hold +20.5 ps. The die is
106.218 x 72.090 um at 59% utilization after placement.

The floorplan and scan check first failed on its chain trace, which
stopped at ``u_eb_write.start_bank_q[1]``: timing repair had put the next
scan input behind a ``CKINVDCx20`` cell, which the trace did not take for an
inverter. The trace now follows those cells, and all four chains (1,724,
1,725, 290 and 290 flops) are whole.
