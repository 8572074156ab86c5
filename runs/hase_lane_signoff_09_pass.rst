==========================================
hase_lane sign-off 09: the partition passes
==========================================

1 Run
=====

A whole ``signoff run signoff/hase_lane.toml --record`` on the routed
partition of hase_lane layout 08, with the testbench, models and run lists
of commit 4351c32. The run before it (commit 84b2ef0) failed gatesim on
the three BIST runs that stick a bit in one named partition memory:

.. code-block:: text

   fail final/test=bist,mem_stuck_name=u_lane2.u_interleaver.g_branch_1_.u_ram,...:
        read 008: 00000200 response 00, expected 00000600

The gate-level run puts the flattened partition under a wrapper instance
and prefixes its instance names (``u_u_interleaver``), so the register-file
model's name match, which looked for the name's parts side by side in the
instance path, found no instance and stuck no bit. The model now matches
each part of the name at the end of a path part, in order, and a partition
``--only gatesim`` run passed 24 of 24 before this whole run.

2 Result
========

.. code-block:: text

   SIGNOFF PASS hase_lane: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The figures equal those of runs/signoff.csv: setup slack +274.8 ps (func,
SS), hold slack +11.1 ps (FF), 30.45 mW on the workload, 11,656
synthesized cells, die 7,657 um2, core 6,906 um2. The register files'
timing rests on their typical view and their power on the specification's
figures, so those parts are estimates.
