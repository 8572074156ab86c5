==========================================================
hase_gbx signoff 15: make signoff from a clean checkout
==========================================================

1 Run
=====

``SIGNOFF_RECORD=1 make signoff`` ran in a fresh clone of commit ``9bc44a7``
with an empty build/ and an empty HOME, with 8 threads for layout and
``-j 8`` for sign-off. It rebuilt the partition to GDS with its views, then
the top, ran the whole sign-off of the partition and then of the top with
``--record``, and then the project's own checks on those layouts. It took
2,663 s (44.4 minutes). The summary of build/signoff_all:

.. code-block:: text

   commit 9bc44a7 with local changes
   started 2026-12-21 02:23 UTC, 2663 s
   layout_hase_lane       PASS            39 s  layout_hase_lane.log
   views_hase_lane        PASS             6 s  views_hase_lane.log
   layout_hase_gbx        PASS           102 s  layout_hase_gbx.log
   signoff_hase_lane      SIGNOFF PASS hase_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record   576 s  signoff_hase_lane.log
   signoff_hase_gbx       SIGNOFF PASS hase_gbx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record  1686 s  signoff_hase_gbx.log
   scan_shift_hase_lane   PASS             1 s  scan_shift_hase_lane.log
   scan_shift_hase_gbx    PASS             4 s  scan_shift_hase_gbx.log
   four_state             PASS             1 s  four_state.log
   flat_timing            PASS            31 s  flat_timing.log
   flat_ir                PASS             2 s  flat_ir.log
   power_activity         PASS           200 s  power_activity.log
   counts                 PASS             2 s  counts.log
   targets_hase_lane      PASS             3 s  targets_hase_lane.log
   targets_hase_gbx       PASS             7 s  targets_hase_gbx.log
   mbist_final            PASS             3 s  mbist_final.log
   signoff: 0 failed, 0 open

Both sign-off runs ended in SIGNOFF PASS. The check ``lock`` is not
applicable outside the project's own folder (``signoff lock`` in the
project gives LOCK PASS), and ``record`` was renewed: runs/signoff.csv is
the one local change that the summary's first line reports. The ECO stage found nothing to fix at either level in
either mode.

An earlier run of the same inputs (commit ``c505b52``, 48.7 minutes) gave
the same figures, but the script compared the verdict line as a whole,
while the line goes on after SIGNOFF PASS with the level and its counts, so
it printed both passing runs as failures. Commit ``bca46d6`` reads the line
by its first words, and this run was made after it. Both runs gave the same
layouts (equal DEF files), the same recorded figures and the same drop maps.

2 Figures
=========

The figures of the two levels, before the hot-spot fixes (hase_gbx signoff
14, derived virus on the layouts of record) and after, are given below.
Drop is in percent of 0.7 V, power at TT over the virus window.

======================= ================== ==================
Figure                  before (run 14)    after (run 15)
======================= ================== ==================
partition setup, SS     +285.7 ps          +133.8 ps
partition hold, FF      +9.7 ps            +11.9 ps
partition VDD / VSS     0.250 / 0.390      0.208 / 0.243
partition power         39.12 mW           39.29 mW
top setup, SS           +125.1 ps          +111.9 ps
top hold, FF            +11.8 ps           +13.1 ps
top VDD / VSS           1.592 / 2.312      1.259 / 1.585
block power             241.06 mW          242.99 mW
flat worst (1.25 x)     2.703 (3.378)      1.828 (2.285)
======================= ================== ==================

The own checks on the same layouts:

.. code-block:: text

   PASS func SS setup 109.27 / FF hold 12.35, shift SS setup 320.30 / FF hold 12.35 (flat timing, ps)
   worst flat drop 1.828% (VSS, u_lane1), limit 2.4% (3.0% at 1.25 times the power)
   PASS idle power: 4.803 mW idle, 131.893 mW virus, 3.64% (limit 15%)
   PASS parity outputs u_lane0: 16 registers, toggles per host cycle min 0.7988 mean 0.7999 max 0.8002
   PASS u_lane0 staging XOR cells: mean toggles per host cycle 0.6160 virus (at least 0.59), 0.5000 random data
   PASS u_lane0 encoder XOR cells: mean toggles per host cycle 0.6668 virus (at least 0.64), 0.4985 random data
   PASS SLVT share in all: 0.56 % (579 of 102,763 cells), at most 32 %
   PASS partition channel: u_lane1 to u_lane2: 8.166 um, at most 10 um
   SCAN SHIFT PASS: 20 chains, 4 copies of hase_lane from their netlist included
   mbist-final: PASS, 40 memories clean in 3 BIST runs, BIST_FAIL_TOP 00000000 BIST_FAIL_LANE 00000000

The partition's setup margin fell by 152 ps with the spacing of the clock
cells. Its worst path runs from the BIST select register into an
interleaver memory's read enable, through three hold buffers at each end
for the memory's 50 ps hold, and its margin is still 15% of the period. The
worst drop of the top stays at the centre of ``u_lane1``, where sign-off
draws the partition's current, between four VSS bumps.

3 Hand-off and release
======================

``make handoff`` then ran in the same checkout, brought to commit
``4a033c2``, which adds the read-back fix of commit ``1c09f4c`` and
documents only (93 s). Eleven of its twelve view lines pass. The top's
``func`` SDC reads back with the one warning of the open item
``handoff_sdc``. ``signoff run --release`` on the layouts of the run gave
the verdicts below, the partition's at ``9bc44a7`` and the top's at
``4a033c2``, whose changes touch no design, constraint or layout input of
sign-off:

.. code-block:: text

   SIGNOFF PASS hase_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hase_gbx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release runs include the record check, which found every figure within
its bound of runs/signoff.csv.

Not run here: the surviving mutants' equivalence proofs (one attempt on top
mutant 4 gave no answer within 548 s), and a comparison of the partition's
feed points with the top's grid by a check.
