==============================================
hase_gbx layout 10: bump plan and partition feed
==============================================

1 Run
=====

The whole sign-off of the top at commit 5cffecc (hase_gbx signoff 09)
failed on one item, the VSS drop with the partitions' own power:

.. code-block:: text

   FAIL  ir       drop/VSS: 2.4039 % (at most 2), 16.8 mV at u_lane3 (100.575, 37.377)

The voltage map of that run gave two hot areas. Each partition's entry read
16.0 to 16.8 mV, about 7 mV above the top's cells around it, and the west
column's logic read up to 14.7 mV. The current map showed where the
partition's drop came from: sign-off draws a partition's current at the
centre line of the instance (x = 100.575 um), on each of its 25 M6 ground
straps, and each strap carried about 0.8 mA for 5.2 um to the nearest M7
strap on either side. The VSS bump columns stood at x = 50 and 150 um, so
both the partition centres and the west column's logic lay about 50 um from
the nearest ground bump, with only the M8 mesh, already at its widest,
carrying the current across.

2 Variants
==========

Each variant was judged by sign-off's drop check alone (``--only ir``, its
own settings copy and output folder). Variant K kept the layout of record
and changed only the bump plan. Variant L was laid out from the floorplan on
the current RTL with 4 threads. A run of the drop check alone does not read
the partitions' own run, so it counted each partition at zero power (its
script gave the four instances 0 W, which was seen only after the whole
run). The variants therefore compare with the top-only figures of the
earlier layout (hase_gbx layout 07, variant J), not with the 2.40% of the
whole run. The table below gives the worst drop of each rail.

============ ================================= ========= ========= ==============
Run          change                            VDD (%)   VSS (%)   partitions'
                                                                   power
============ ================================= ========= ========= ==============
signoff 09   columns of one net                1.36      2.40      counted
layout 07 J  columns of one net                1.29      1.95      not counted
K            nets alternate along rows and     1.48      1.48      not counted
             columns, same layout as signoff
             09
L            columns, M7 over each partition   1.59      1.97      not counted
             at half the pitch, a VSS strap on
             its centre line
LK           both                              1.63      1.54      not counted
signoff 11   plan of K, layout of record       1.57      1.82      counted
============ ================================= ========= ========= ==============

The bump plan of variant K puts bumps of both nets in every column, so the
west column's logic has ground bumps on its own M9 straps, 50 um apart along
it, and its worst VSS drop fell from 1.95% to 1.48%. Variant K was taken,
since it gives the most margin on the top's own logic and leaves the
partition's feed as signed off. In the whole run of the layout of record
(hase_gbx signoff 11), with each partition's 30.42 mW, the worst VSS drop
lies at the partition pins, 12.8 mV at u_lane1 (1.82%), whose centre stands
50 um from the four nearest ground bumps. The denser M7 straps of variant L
would lower that entry further and are kept for a later change if the
margin is needed. The specification, section 15, gives the new plan.

3 Layout of record
==================

The top was laid out again on the RTL with the three changes of commit
48eda5a (elastic-buffer overflow mark, status during a host reset, CONTROL
after an AXI reset) and the partition's new views, with 8 threads. In the
first such layout the tree builder left two partition clock pins on leaves
that they shared with top registers, which the clock stage had stopped on.
Such a pin now gets a copy of its leaf, driven from the same net, before it
is tuned:

.. code-block:: text

   partition clock pin u_lane0/clk_host shared a leaf and was given a copy of it
   partition clock pin u_lane0/clk_host   leaf BUFx6f_ASAP7_75t_R   delay buffers 0  worst error 3.4 ps

A buffer inserted behind the shared leaf instead, tried first, left the
partition's registers 12 to 17 ps after the top's.

The layout of record followed the slew repair of the scan enable trees
(hase_lane signoff 10), which reran every stage. Its tree gave every
partition clock pin a leaf of its own. After repair the partitions' mean
register arrival, estimated from their timing views, lay between 6.0 ps
before and 12.4 ps after the top's at SS (u_lane3/clk_host the latest),
and flat timing measured 11.6 ps before to 6.9 ps after. The table below
gives the final stage (extracted, ps).

============ ========== ========== ========== ==========
Clock        setup SS   hold SS    setup FF   hold FF
============ ========== ========== ========== ==========
clk_host     +120.1     +45.3      +367.3     +13.1
clk_line     +155.8     +47.5      +366.1     +16.6
clk_axi      +473.0     +40.8      +607.0     +15.1
============ ========== ========== ========== ==========

Global routing ended without overflow in its final congestion report, and
detailed routing left no violation. The top's own cells number 42,120
after routing, on 39,651 um2 with the memories.
