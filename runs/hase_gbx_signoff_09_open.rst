=====================================================
hase_gbx sign-off 09: open on the VSS drop alone
=====================================================

1 Run
=====

A whole ``signoff run signoff/hase_gbx.toml --record`` on the top of
hase_gbx layout 08 (rebuilt at commit 9cb0108), with the passing partition
run of hase_lane sign-off 09 judging the same partition GDS, at commit
5cffecc.

2 Result
========

.. code-block:: text

   OPEN  ir     1 of 2 items passed
         fail drop/VSS: 2.4039 % (at most 2), 16.8 mV at u_lane3 (100.575, 37.377)
   PASS  levels 1 of 1 items passed
   SIGNOFF OPEN hase_gbx (not signed off): 28 passed; open: ir

Every other check passed: setup +122.7 ps (func, SS), hold +9.2 ps (FF),
crossings, gate-level runs, coverage, mutants, routing, DRC and LVS. With
the partitions' own power now counted (the partition's run passes), the
whole block draws 207.9 mW on the workload (TT), and the VSS drop of the top
reaches 2.40% against its 2.0% share, between the VSS bump columns at
x = 50 and 150 um over u_lane3. VDD passes. The M8 and M9 mesh is already
the densest the kit allows (runs/hase_gbx_layout_07_supply_mesh.rst), so
the remaining cure is a change of the bump plan (both nets in every bump
column, or a finer pitch), which the specification does not yet allow. The
run wrote the top's figures to runs/signoff.csv.
