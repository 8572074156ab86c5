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

Each variant was judged by sign-off's drop check alone (`--only ir`, its own
settings copy and output folder), with the partitions' power from their
last whole run (30.45 mW each). Variant K kept the layout of record and
changed only the bump plan. Variant L was laid out from the floorplan on the
current RTL with 4 threads. The table below gives the worst drop of each
rail and, from the flat IR script, the top's drop at the partitions' pins.

============ ================================= ========= ========= ==============
Variant      change                            VDD (%)   VSS (%)   partition pins
                                                                   VSS (mV)
============ ================================= ========= ========= ==============
signoff 09   columns of one net                1.36      2.40      16.0 to 16.8
K            nets alternate along rows and     1.48      1.48      0.6 to 0.8
             columns, same layout
L            columns, M7 over each partition   1.59      1.97      0.9
             at half the pitch, a VSS strap on
             its centre line
LK           both                              1.63      1.54      0.4
============ ================================= ========= ========= ==============

The bump plan of variant K puts bumps of both nets in every column, so the
west column's logic has ground bumps on its own M9 straps, 50 um apart along
it, and each partition has a ground bump within 13 um of its centre. The
denser M7 of variant L fed the partition pins as well, but left the west
column at 1.97%. Variant K was taken alone, since it leaves the partition's
feed as signed off and gives the most margin on both rails. The
specification, section 15, gives the new plan.

3 Layout of record
==================

The top was laid out again on the RTL with the three changes of this run's
commit (elastic-buffer overflow mark, status during a host reset, CONTROL
after an AXI reset) and the partition's new views, with 8 threads. The
tree builder left two partition clock pins on leaves that they shared with
top registers, which the clock stage had stopped on. Such a pin now gets a
copy of its leaf, driven from the same net, before it is tuned:

.. code-block:: text

   partition clock pin u_lane0/clk_host shared a leaf and was given a copy of it
   partition clock pin u_lane0/clk_host   leaf BUFx6f_ASAP7_75t_R   delay buffers 0  worst error 3.4 ps

A buffer inserted behind the shared leaf instead, tried first, left the
partition's registers 12 to 17 ps after the top's. With the copies every
partition clock pin ended within 6.3 ps of the top's mean arrival after
repair. The table below gives the final stage (extracted, ps).

============ ========== ========== ========== ==========
Clock        setup SS   hold SS    setup FF   hold FF
============ ========== ========== ========== ==========
clk_host     +114.6     +35.5      +362.2     +13.3
clk_line     +152.5     +48.0      +372.0     +16.4
clk_axi      +428.1     +33.2      +581.8     +13.3
============ ========== ========== ========== ==========

Global routing ended without overflow in its final congestion report, and
detailed routing left no violation.
