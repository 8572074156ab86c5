======================
Hase-GBX release notes
======================

Hase-GBX is the host-to-line inner-FEC encoder and rate-matching gearbox for
the four 200G lanes of one 800G retimer port, delivered as the hard block
``hase_gbx`` with four ``hase_lane`` partitions. Each release after 1.0 is
the one before it with one ECO on the routed layouts of both levels, and the
released RTL, testbench and design descriptions of release 1.0 stay locked.
Release 1.5 adds a speed grade beside release 1.4, which stays the base
grade, release 1.6 a compact derivative beside both, and release 1.7 a
low-power release, a drop-in for release 1.4. Release 1.8 repairs the top's
resets and control crossing in all four builds, each with a new top.

1 Release 1.8
=============

Release 1.8 is ECO 5 on every build: the top's resets and control crossing
repaired, and a new top laid out from synthesis to GDS for each of the base
grade, the speed grade, the compact derivative and the low-power release,
on that build's routed partition and in the footprint of its shipped top.
The partitions stay as shipped, and so do each build's die, ports, pin
positions, pin order, bump map and host-to-line latency. Releases 1.4 to
1.7 stay buildable, and ``make signoff-shipped`` signs them off as they
were.

Why: the four shipped builds share the top's RTL of ECO 3, in which

- an AXI reset held in traffic leaves the lanes running until its release,
  at about one assertion phase in three;
- a host reset shorter than about three ``clk_host`` cycles puts the status
  and control handshakes out of step, so that events go unreported, and the
  register block can miss the reset;
- a line reset shorter than two ``clk_line`` cycles lets one or two old
  words out after the zeros;
- CONTROL written to zero and back three ``clk_axi`` cycles apart can lose
  the zero;
- nothing bounds the fall of the AXI handshake outputs at an AXI reset, and
  release 1.4's and the low-power release's tops take 500.0 and 520.7 ps
  against the interface's 394 ps at SS.

What ECO 5 changes (Hase-GBX specification, sections 3.2, 8.2, 8.3 and 9.1;
design review R102 to R116):

- Both halves of the control and status exchanges between the register
  block and the host domain restart together from either reset. Each
  half's reset is caught from the pins by a synchronizer in its own domain
  and retimed there, and the host half stays in reset until the register
  half has left its own. The control shadow and the snapshot keep their
  values through that reset, and the events of a snapshot that it drops
  wait for the next one.
- The register block catches the host reset pin itself, so the snapshot
  fields read zero and START is refused for a host reset of any width, and
  a host reset drops a START that lane control has not taken.
- Each CONTROL value is sent once, and a write to CONTROL waits while the
  last value is on its way, so no value is skipped.
- The line port registers stay clear while their partition's line reset
  is asserted.
- The AXI handshake outputs fall with a synchronizer of their own, and an
  own check with clear arcs on holds their fall within 394 ps at SS
  (``make axi-reset-bound``).
- The RTL, constraint and bench changes are patches to a copy of the
  released sources (eco/eco5_resets.patch, eco/eco5_constraints.patch and
  its speed grade copy, eco/eco5_bench.patch); rtl/ and tb/ stay as
  released. The bench's ``resets`` and ``axi`` runs take the four faults
  and the events around an AXI reset, and ``make eco5-bench-bad`` shows
  each fault failing on the shipped top.
- Each build's top is laid out by ``make eco5-final BUILD=...`` with its
  build's settings (the base grade's with the speed grade's floorplan and
  the low-power release's sizing after routing), and signed off by its own
  configuration on the build's locked limits, whose [frozen] check keeps
  the shipped top's ports, pins, pin order and outline.

The repair went through four versions, each read or measured before the
next (design review R108 to R116); the layouts of record are the fourth's
(runs/hase_gbx_eco5_01_layout.rst). The shipped tops' handshake falls are
hase_gbx checks 24.

Signed off: each build's partition and new top, with SIGNOFF PASS in
hase_gbx signoff 23, ``make signoff`` from a clean checkout of ``0d5522c``,
and the base grade's partition again under its new top, with that top's
feed points (signoff/hase_lane_eco5.toml), in hase_gbx signoff 25 at
``c74e866`` on the same build folder, with the top's sign-off and every own
check of the base grade. Every own check passes on the four builds'
layouts but the base grade's power target: scan shift through all 20
chains, four-state power-on, flat timing and flat drop, power and activity,
counts and SLVT, floorplan, bump and feed targets, the spares, memory BIST
with every fault class, the AXI reset bench on the final netlists and its
bad netlist (hase_gbx checks 25 for the other three tops), the handshake
bound, and the Gray pointer's skew. The base top's floorplan check passed
once its settings gave its west column's share as 50% (``147ab72``, the
layout unchanged, hase_gbx checks 27). ``make handoff`` wrote and read back
the views of the four new tops on their partitions, twelve lines each
(hase_gbx checks 26). ``signoff run --release`` was not run on the new
configurations. The runs, and hase_gbx signoff 24, in which the base top
on release 1.4's narrower line-port strip failed its clock check, are in
runs/hase_gbx_signoff_23_eco5_make_signoff.rst.

The new tops beside the shipped ones (top level, from the sign-off runs
and the own checks; the partitions are unchanged):

=================================== ================= ================= ================= =================
Figure                              Base grade        Speed grade       Compact           Low-power
=================================== ================= ================= ================= =================
Top setup SS / hold FF (ps)         +64.7 / +7.0      +99.2 / +13.5     +125.4 / +11.4    +66.3 / +4.6
Same, shipped top                   +61.0 / +8.2      +82.8 / +14.6     +41.5 / +11.5     +72.9 / +6.7
Flat setup SS / hold FF (ps)        +41.3 / +4.2      +105.8 / +11.8    +88.0 / +6.3      +56.0 / +6.7
Same, shipped top                   +58.5 / +5.3      +86.9 / +13.5     +45.9 / +10.4     +62.9 / +3.95
Handshake fall at SS (ps)           388.5             337.4             387.1             380.1
Same, shipped top                   500.0             242.0             319.0             520.7
Standard cells at the virus (mW)    123.411           152.548           129.558           114.234
Same, shipped top                   124.563           152.990           128.090           113.400
Top IR VDD / VSS                    1.079% / 1.551%   1.293% / 1.713%   1.841% / 1.773%   1.358% / 1.325%
Flat IR                             1.771%            1.972%            2.050%            1.534%
Top cells                           41,014            44,242            44,100            41,293
=================================== ================= ================= ================= =================

2 Release 1.7
=============

Release 1.7 is the low-power release: the function of release 1.3 at the
base grade's clocks with three staging entries in place of six, laid out
anew from synthesis to GDS at both levels in release 1.4's top footprint.
Its standard-cell power at the power virus is 113.400 mW against
118.8 mW, the target that ECO 4 missed in place at 124.563 mW, and its
idle power 3.641 mW, 3.21%. The top's die, ports, pin positions, pin order and bump
map are release 1.4's, and so is the host-to-line latency in both modes.
Releases 1.4 to 1.6 stay as they are, and make still builds them.

Why: a part for a chip whose power budget is set by the port, which takes
the block in release 1.4's place.

What the release changes (Hase-GBX specification, section 13.9):

- The staging at three entries, 40 info bits of parity a stage (774
  registers fewer a partition), and the inner-FEC mode reporting filled at
  26 pairs in place of 24, so that word 0 leaves the line port when it did
  in both modes; bypass keeps 32 words. It is a patch to a copy of release
  1.3's sources (``make lp-source``); rtl/ and tb/ stay as released.
- The partition's host inputs take a minimum input delay of 10 ps in both
  modes, a change of its own port budget, judged by flat hold at FF.
- Its own virus payload, derived for three entries, which drives the
  staging's XOR cells at 0.609 toggles a host cycle against the 0.59
  target, and a bench patch with the checks that the change calls for,
  each seen to fail on a bad copy (``make lp-bench-bad``).
- The partition sized anew at 52% starting utilization (102.276 x 69.660
  um), the stack placed where release 1.4's host and line pins stay level
  with each partition, channels of 9.828 um, a line-port strip of 3.240
  um.
- ECO 4's sizing as a stage after routing at both levels, the repairs
  after it at 5 ps of hold, and the spares topped up after sizing. The
  sizing stage now finds a put-back buffer's net by name, where it had
  stopped on a net that a later removal had merged away.
- Sign-off configurations on the base grade's locked limits
  (signoff/hase_lane_lp.toml, signoff/hase_gbx_lp.toml), whose [frozen]
  check keeps release 1.4's ports and pin order at both levels and its
  pins and outline at the top.

The first attempt at four entries drew 121.884 mW with both levels sized,
so the release takes three; the runs and what each changed are in
runs/hase_gbx_lp_01_layout.rst. Power and IR ran on the first routed
layouts. The plan was read by a reviewer who had no part in it (design
review L5 to L12, with the plan review's L1 to L4).

Signed off: both levels by their low-power configurations, with SIGNOFF
PASS in hase_gbx signoff 22, ``make signoff`` from a clean checkout, which
signed off releases 1.4, 1.5 and 1.6 again in the same run. Every own check
passes on the release's layouts: setup +86.1 ps in the
partition, +72.9 ps at the top and +62.9 ps flat, hold at FF +3.9, +6.7
and +3.95 ps, flat drop 1.533% (1.917% at 1.25 times), 113.400 mW of
standard cells at the virus against 118.8 mW, 3.641 mW idle (3.21%),
0.38% SLVT cells, the spares at 2.44% and 2.90% of the standard-cell area,
scan shift through all 20 chains, four-state power-on, the bench's own
checks and their six bad copies, memory BIST with every fault class and
the AXI reset bench.

The release's figures beside release 1.4's:

=================================== ==================== ====================
Figure                              Release 1.4          Release 1.7
=================================== ==================== ====================
Standard cells at virus / idle (mW) 124.563 / 3.766      113.400 / 3.641
Registers of a partition            4,042                3,268
Partition / top die (um2)           7,653.4 / 50,769.5   7,124.5 / 50,769.5
Partition setup SS / hold FF (ps)   +75.7 / +8.5         +86.1 / +3.9
Top setup SS / hold FF (ps)         +61.0 / +8.2         +72.9 / +6.7
Flat setup SS / hold FF (ps)        +58.5 / +5.3         +62.9 / +3.95
Partition / block power (mW)        38.40 / 235.7        36.17 / 224.7
Partition IR VDD / VSS              0.208% / 0.211%      0.167% / 0.210%
Top IR VDD / VSS                    1.163% / 1.548%      1.357% / 1.324%
Flat IR (at 1.25 times)             1.759% (2.199%)      1.533% (1.917%)
SLVT share                          0.26%                0.38%
Cells in all                        104,713              92,671
Bumps a net                         14                   14
=================================== ==================== ====================

3 Release 1.6
=============

Release 1.6 adds the compact derivative: the function of release 1.3 at the
base grade's clocks in about 12.5% less area at each level, laid out anew
from synthesis to GDS at 60% starting utilization in place of 52%. The
partition's die is 6,693.8 um2 (102.870 x 65.070 um) and the top's
44,284.7 um2 (153.144 x 289.170 um), against 7,653.4 and 50,769.5 um2. The
ports and the pin order on each edge are release 1.4's; the outline, the
pin positions and the bump map are new. Releases 1.4 and 1.5 stay as they
are, and make still builds them.

Why: a part for a chip with less room for the port.

What the derivative adds (Hase-GBX specification, section 13.8):

- Its own copy of release 1.3's sources with both levels' constraints
  (``make compact-source``), both levels built in a folder of their own
  (``make compact-layout``), and its settings by level and stage.
- Pins placed in release 1.4's order: each pin's position on release 1.4's
  edge is carried over to the new edge between the corner keep-outs and,
  at the top, the partitions' edges, then taken to the next free track.
- The spare groups of section 13.4 placed at detailed placement and held
  there, a top-up after routing, and the partition sized into its slack
  after routing by ECO 4's stage, which brought the standard cells at the
  virus from 132.124 mW on the first layout to 128.090 mW.
- A line-port strip of 3.240 um, four sites wider than release 1.4's, and
  a routed setup margin of 40 ps at the top.
- Sign-off configurations with the derivative's locked limits
  (signoff/hase_lane_compact.toml, signoff/hase_gbx_compact.toml), whose
  [frozen] check keeps ports and pin order against release 1.4's routed
  layouts.
- The floorplan check takes the starting utilization and the least die
  width from each level's settings; ``make handoff`` writes the
  derivative's views and holds its abstracts to release 1.4's pin order;
  the Gray pointer's skew is reported on all three builds (design review
  R69, closed).

The plan was read by a reader who had no part in it (design review R87 to
R101) while the first layouts ran. The first layouts and what each run
changed are in runs/hase_gbx_compact_01_layout.rst: the spare groups are
held after placement, the partition alone is sized for power, the east
strip is wider and the top keeps 40 ps after routing. IR ran on the first
routed layout, before closure, and needed no grid change.

Signed off: both levels by their compact configurations, with SIGNOFF PASS
in hase_gbx signoff 21, ``make signoff`` from a clean checkout, which
signed off release 1.4 and the speed grade again in the same run. Every own
check passes on the derivative's layouts: setup +102.2 ps in the
partition, +41.5 ps at the top and +45.9 ps flat, hold at FF +11.6, +11.5
and +10.4 ps, flat drop 2.048% (2.560% at 1.25 times), 128.090 mW of
standard cells at the virus against 132.034 mW, 4.651 mW idle (3.63%),
0.38% SLVT cells, the spares at 2.19% and 2.43% of the standard-cell area,
scan shift, four-state power-on, memory BIST with every fault class and the
AXI reset bench.

The derivative's figures beside release 1.4's:

=================================== ==================== ====================
Figure                              Release 1.4          Compact
=================================== ==================== ====================
Partition / top die (um2)           7,653.4 / 50,769.5   6,693.8 / 44,284.7
Partition setup SS / hold FF (ps)   +75.7 / +8.5         +102.2 / +11.6
Top setup SS / hold FF (ps)         +61.0 / +8.2         +41.5 / +11.5
Flat setup SS / hold FF (ps)        +58.5 / +5.3         +45.9 / +10.4
Partition / block power (mW)        38.40 / 235.7        38.64 / 239.4
Partition IR VDD / VSS              0.208% / 0.211%      0.209% / 0.219%
Top IR VDD / VSS                    1.163% / 1.548%      1.839% / 1.771%
Flat IR (at 1.25 times)             1.759% (2.199%)      2.048% (2.560%)
Virus / idle cells (mW)             124.563 / 3.766      128.090 / 4.651
SLVT share                          0.26%                0.38%
Cells in all                        104,713              105,392
Bumps a net                         14                   12
=================================== ==================== ====================

4 Release 1.5
=============

Release 1.5 adds the speed grade: the function of release 1.3 with both
functional clocks 15% faster (``clk_line`` 0.7358 ns, ``clk_host``
0.7856 ns, ``clk_axi`` 1.4716 ns), in release 1.4's footprint, built anew
from synthesis to GDS at both levels. Release 1.4's layouts stay the base
grade, and make still rebuilds releases 1.0 to 1.4 by their own targets.
No RTL patch was needed, so the grade's sources are the released ones with
the patches of ECO 1 and ECO 3.

Why: a faster grade of the same part, which drops into the same chip
floorplan and bump map.

What the grade adds (Hase-GBX specification, section 13.7):

- Constraints of both levels and modes that read the clock periods from one
  file, which the grade's design descriptions, its testbench runs and its
  own checks also take.
- Both levels built in a folder of their own (``make speed-layout``), with
  release 1.4's outline and exact pins kept by generated footprint files,
  and the spare groups of section 13.4 placed and tied at detailed
  placement, in the base layers.
- Sign-off configurations with the grade's locked limits
  (signoff/hase_lane_speed.toml, signoff/hase_gbx_speed.toml), whose
  [frozen] check keeps ports, pins, pin order and outline against release
  1.4's routed layouts with nothing excepted.
- ``make signoff`` signs off both grades and runs every own check on each,
  ``make signoff-speed`` the grade alone, and ``make handoff`` writes and
  reads back the views of both grades.

Before any layout of record, release 1.3 was timed at the grade (hase_gbx
speed 00): setup failed by 3.8 ps in the partition and 10.4 ps at the top,
on the memory BIST's select into register-file pins, and hold was met. The
plan was read by a reader who had no part in it (design review R63 to R86).
The grade closed with the flow's own repairs at the grade's clocks, with no
useful skew, no RTL change and no move of a memory or partition. Two
findings of its first runs changed the grade's flow (runs/hase_gbx_speed_01_layout.rst):
the top's setup repair at placement keeps its buffers, since it had taken
the port buffers off 11 AXI inputs, and a top-up stage after detailed
routing adds a spare group beside any cell that the repairs put beyond the
groups' reach (one group at the top, beside two buffers in a channel).

Signed off: both levels by their speed-grade configurations
(signoff/hase_lane_speed.toml, signoff/hase_gbx_speed.toml), with the
grade's locked limits, the grade's design descriptions of release 1.3's
sources and a [frozen] check against release 1.4's routed layouts that
keeps ports, pins, pin order and outline with nothing excepted. Both give
SIGNOFF PASS, with 29 and 30 checks, in hase_gbx signoff 20, ``make
signoff`` from a clean checkout at ``5749b7e``
(runs/hase_gbx_signoff_20_speed_make_signoff.rst), which signed off release
1.4 again in the same run. Every own check passes on the grade's layouts:
setup +165.1 ps in the partition, +82.8 ps at the top and +86.9 ps flat,
hold at FF +13.4, +14.6 and +13.5 ps, flat drop 1.972% (2.465% at 1.25
times), 152.990 mW of standard cells at the virus and 5.951 mW idle
(3.89%), 1.45% SLVT cells, the spares at 2.38% and 2.76% of the
standard-cell area, scan shift, four-state power-on, memory BIST with every
fault class and the AXI reset bench.

The grade's figures beside release 1.4's:

=================================== ================ ================
Figure                              Release 1.4      Speed grade
=================================== ================ ================
Partition setup SS / hold FF (ps)   +75.7 / +8.5     +165.1 / +13.4
Top setup SS / hold FF (ps)         +61.0 / +8.2     +82.8 / +14.6
Flat setup SS / hold FF (ps)        +58.5 / +5.3     +86.9 / +13.5
Partition / block power (mW)        38.40 / 235.7    42.42 / 264.2
Partition IR VSS                    0.211%           0.259%
Top IR VSS                          1.548%           1.712%
Flat IR (at 1.25 times)             1.759% (2.199%)  1.972% (2.465%)
Virus / idle cells (mW)             124.563 / 3.766  152.990 / 5.951
SLVT share                          0.26%            1.45%
Cells in all                        104,713          107,336
=================================== ================ ================


5 Release 1.4
=============

Release 1.4 is commit ``1fc54ab`` for the design, flow, constraints and
sign-off settings; the later commits add the run records, documents and CI.
It is release 1.3 with ECO 4, a power recovery in place on the routed
layouts of both levels. The RTL, the testbench and the patches of ECO 1 and
ECO 3 are unchanged, make still rebuilds releases 1.0 to 1.3, and ``make
signoff-eco3`` still signs off release 1.3.

Why: release 1.3 kept 107 to 121 ps of setup slack at SS, 13% to 14% of the
line period, while the power virus drew 132.0 mW in standard cells. ECO 4
keeps 42.3 ps (5%) and gives the rest to power.

What ECO 4 changed (Hase-GBX specification, section 13.6):

- Hold buffers take the kit's delay cell ``HB1xp67``, other cells the
  smallest master of their family that keeps the slack, and a few clock
  buffers one size down, each judged on its own paths or the whole level.
- Hold and timing buffers whose paths keep their slack without them are
  taken out.
- Every cell keeps its place, no cell is added, the spares are untouched
  and keep at most 3% of the standard-cell area, and each clock's mean
  arrival stays within 2 ps of release 1.3's, so the port budgets and the
  chip's balance stand.

Signed off: both levels by their ECO 4 configurations
(signoff/hase_lane_eco4.toml, signoff/hase_gbx_eco4.toml), with the
released limits, release 1.3's design descriptions, a [frozen] check
against release 1.3's routed layouts (ports, logic, clock tree, placement,
pins, pin order and outline kept; the resized clock buffers and the removed
buffers excepted) and goals set from the stage: in the partition 1,749
cells resized, 480 removed and 3,806 nets rerouted (goal 3,943), at the top
9,188, 696 and 14,058 (goal 18,469), none added or moved, power 38.40 and
235.69 mW (goals 38.45 and 235.8) and setup of at least 42.3 ps (+75.7 and
+61.0 ps). Both give SIGNOFF PASS, with 29 and 30 checks, in hase_gbx
signoff 19, ``make signoff`` from a clean checkout at ``1fc54ab``
(runs/hase_gbx_signoff_19_eco4_make_signoff.rst). Every own check passes on
the layouts of release 1.4 but the power target: flat timing +58.5 ps of
setup and +5.3 ps of hold, flat drop 1.759% (2.199% at 1.25 times), the
spares at 2.61% and 2.95% of the standard-cell area, scan shift, four-state
power-on, memory BIST with every fault class and the AXI reset bench.

``make handoff`` at ``1fc54ab`` wrote the views of both levels of ECO 4 and
passed eleven of its twelve view lines. The partition's ``func`` constraints
read back at FF gave the worst setup slack of ``clk_host`` 0.03 ps below the
reference (479.61 against 479.64 ps), which was taken with all three corners
loaded, while the project's constraints with FF alone give 479.61 ps too.
Commit ``9ab7a41`` changes the hand-off alone: it writes the constraints
one mode and corner a session, ``L_MODE_CORNER.sdc``, as sign-off times
each corner, so each file's reference pin is the one that the project's
constraints pick at that corner, and reads each back at its own corner.
On the same layouts all twelve view lines pass, and a new bad case, a
file read at another corner than its own, is rejected for its slack
(runs/hase_gbx_checks_20_handoff_per_corner.rst). The layouts, the
sign-off and the released design are unchanged. ``signoff run --release``
passes on both ECO 4 configurations, with 30 and 31 checks, the record
among them.

Power: the project's power check gives 124.563 mW of standard cells at the
virus (132.034 in release 1.3), top 50.912 and a partition 18.404 mW, and
3.766 mW idle (4.807), 3.02% of the virus. The target of 118.8 mW is not
met after three attempts and stays open (signoff/pending,
``power_recovery``): registers draw 51.7% and are the kit's smallest scan
flip-flop, and most of the clock network's power is the switching of clock
wires and register clock pins. Fewer registers, such as ``STAGE_DEPTH`` 4,
would reach it, which changes the RTL.

The plan was read by a reader who had no part in it (design review R49 to
R57); R58 to R61 were found by trial runs of the stage. The stage's record
is runs/hase_gbx_eco4_01_layout.rst.

Open at release 1.4, each with its figure in signoff/pending: the power
target, the line code's known answer and the mutants that no port shows.
None is a sign-off check. The hand-off read-back of the partition's
``func`` constraints at FF, open at ``1fc54ab``, is closed by ``9ab7a41``.

.. image:: images/hase_gbx_eco4.png
   :alt: the top of release 1.4 with its resized cells marked

6 Release 1.3
=============

Release 1.3 is commit ``9734d57`` for the design, flow, constraints and
sign-off settings; the later commits add the run records, documents and CI.
It is release 1.2 with ECO 3, one metal-only change at the top. The
partition, its views and its GDS are those of release 1.2. The released
sources of 1.0, ECO 1's patches and ECO 2's stage stay as they were, and
make still rebuilds releases 1.0 to 1.2; ``make signoff-eco1`` and ``make
signoff-eco2`` still sign off releases 1.1 and 1.2.

Why: the AXI ready and valid outputs were gated by the pin ``rst_axi_n``
itself, a path without a launching clock from an input pin to five outputs
that the ports' budget of 930 ps each way cannot hold. The constraints
bounded it to the five gate inputs of ``u_axi_regs.port_live``, and a timer
reading them back warned that other paths through those pins were cut (open
item ``handoff_sdc`` up to release 1.2), so a chip team would have had to
except the path by hand.

What ECO 3 changed (Hase-GBX specification, sections 3.2, 9.1 and 13.5;
integration notes, section 10):

- ``port_live`` is ``rst_axi_sync_n`` OR ``scan_mode``, the synchronized
  AXI reset in place of the pin. The outputs still fall without a clock at
  the assertion, through the synchronizer's asynchronous clear, up to about
  220 ps later at SS than before, and the first request after the release
  is still accepted at the third rising edge of ``clk_axi``.
- The netlist change, found by query: input A of ``_28293_`` moves from
  ``net8554`` (the input buffer of ``rst_axi_n``) to ``_09841_`` (the
  inverter after the synchronizer's second stage), the net of the right
  polarity fewest cells after the synchronizer within 5 um of the pin. No
  cell was added, removed, moved or resized, and no spare was used. The two
  nets were routed again on V1 and M2 to M4, no other net was touched, and
  the M1 mask, the cells and fill, M5 to M9 are unchanged.
- The ``func`` constraints lose the bound from ``rst_axi_n`` to the
  ``port_live`` pins and the ``set_dont_touch`` on that net, and
  ``rst_axi_n`` is bounded to its synchronizer alone.
- The RTL, constraint and bench changes are patches in eco/ against ECO 1's
  sources. The bench models the synchronizer and checks that every
  handshake output is 0 in each ``clk_axi`` cycle in which it is low, and
  that the first write and read after each AXI reset are accepted at E3.
- The plan was read before any layout by a reader who had no part in it
  (design review R35 to R47); R48 was found by the bench.

Signed off: the partition by its ECO 2 configuration
(signoff/hase_lane_eco2.toml), the top by signoff/hase_gbx_eco3.toml, with
the released limits, ECO 3's design description, a [frozen] check against
release 1.2's routed top (ports, netlist, clock tree, logic, placement,
base layers, pins, pin order and outline kept; the moved pin and the five
outputs excepted; V0 and V7 to M9 held) and goals of no cell changed and
at most 4 nets rerouted. Both give SIGNOFF PASS, and every own check passes
on the layouts of release 1.3, among them the layer comparison of the two
GDS files, which allows only V1 and M2 to M7 to differ. The run is
runs/hase_gbx_signoff_18_eco3_make_signoff.rst, the stage's record
runs/hase_gbx_eco3_01_layout.rst.

``make handoff`` passes all twelve view lines, the top's ``func`` SDC read
back at SS, TT and FF without a warning, and ``handoff_sdc`` is closed.

Open at release 1.3, each with its figure in signoff/pending: the line
code's known answer and the mutants that no port shows (nine, the top's
four on ECO 3's RTL). Neither is a sign-off check.

.. image:: images/hase_gbx_eco3_detail.png
   :alt: the two rewired nets of ECO 3, framed

7 Release 1.2
=============

Release 1.2 is commit ``f8513fa`` for the design, flow, constraints and
sign-off settings; the later commits add the run records and documents.
It is release 1.1 with ECO 2, spare cells added to the base layers of both
levels. The RTL, the function, the ports and every released cell are
unchanged. The released RTL, testbench and design descriptions of 1.0 and
ECO 1's two patches stay locked and unchanged, and make still rebuilds the
1.0 and 1.1 databases; ``make signoff-eco1`` still signs off release 1.1.

Why: neither level had a spare cell, so a fault found after the masks are
made could be fixed only with new base layers. A hardened block is expected
to carry spare logic for metal-only changes.

What ECO 2 added (Hase-GBX specification, section 13.4; integration notes,
section 9):

- Spare groups in free sites of ECO 1's routed layouts, with every released
  cell locked: 19 groups in the partition and 63 at the top. A partition
  group holds 24 spares (INVx1 x4, AO32x1 x2, AND2x2, OA21x2, OA211x2,
  OR2x2, AND3x1, AO21x1, AO33x2, OAI22x1, AOI21x1, AO332x1, OA332x1,
  NAND2x1, NOR2x1, AO22x1, XOR2x2, BUFx2, SDFHx1 x2), a top group 23, and
  each group five tie cells. The mix is the cell types of ECO 1's edits
  plus what a small fix needs beyond them.
- Every spare input is tied low through its own group's tie cells, outputs
  are open, spare flip-flops have their clock tied low and are on no scan
  chain. Only the tie nets were routed, and fill was put back.
- Every standard cell lies within 25 um (Manhattan) of a complete group
  (farthest 24.35 um in the partition, 24.62 um at the top). The spares take
  2.52% of the partition's standard-cell area (551 cells, 60.67 um2) and
  2.79% of the top's (1,764 cells, 172.69 um2). One block holds 139 groups
  and 3,968 spare and tie cells, the four partition copies included.
- A spare check (``make spare-check``) holds each level to the plan: the mix of
  every group, the reach, the share, the ties, no spare on a released or
  clock net, none in a partition, a region or a clock driver's keep-out. It
  fails on a layout with a group removed and on one with a spare input left
  open (``make spare-check-bad``).
- The four-state power-on now also runs on the final netlists of both
  levels, spares included (``make four-state-final``), with a bad netlist in
  which an unclocked spare flip-flop drives a partition input; the scan
  checks take the spare flip-flops as outside every chain and fail if one
  is on a chain.
- No metal-only change has been made yet.

Signed off: both ECO 2 configurations (signoff/hase_lane_eco2.toml,
signoff/hase_gbx_eco2.toml), with the released limits, ECO 1's design
description, a [frozen] check against ECO 1's routed layouts (ports,
netlist, clock tree, logic, placement, pins, pin order and outline; the
spares excepted by their prefix) and goals on the ECO's size, give SIGNOFF
PASS, and every own check passes on the ECO 2 layouts, the spare check
included. The goals on cells added, removed and moved were set from the
free-site query before the run. The nets_rerouted goals (132 in the
partition, 353 at the top) were raised to the stage's measured counts after
a development sign-off of the partition failed on the first goals, 95 and
315, the tie nets alone, because the router also lays again released nets
beside the tie nets. The run is runs/hase_gbx_signoff_17_eco2_make_signoff.rst; the
layouts are in doc/images/hase_lane_eco2.png and
doc/images/hase_gbx_eco2.png, with the spares in red.

In the same checkout, ``make handoff`` built the views of both ECO 2 levels
under build/handoff/ (GDS with fill and the partitions merged, LEF,
Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC for ``func``
and ``shift``), now with the spares. Eleven of its twelve view lines pass,
and the top's ``func`` SDC reads back with the timer warning of release 1.0
(open item ``handoff_sdc``). ``signoff run --release`` gave SIGNOFF PASS for
``hase_lane_eco2`` (29 checks and the record check) and ``hase_gbx_eco2``
(30 checks and the record check, the levels check on the partition's
release run among the 30) on the same layouts.

Open at release 1.2, each with its figure in signoff/pending: the three
items of release 1.1 (the line code's known answer, nine mutants that no
port shows, the timer warning on the top's ``func`` SDC). None is a sign-off
check.

.. image:: images/hase_lane_eco2.png
   :alt: partition after ECO 2
   :height: 260px

.. image:: images/hase_gbx_eco2.png
   :alt: top after ECO 2
   :height: 400px

Every figure below comes from hase_gbx signoff 17 (``make signoff`` at commit
``f8513fa`` with ``--record``), and release 1.1's from hase_gbx signoff 16.
Check counts are the checks passed, the record check not among them: a
recording run writes the figures without comparing them, and a release run
compares them and passes the record check as well. Figures through a memory
rest on its typical-only view and the specification's stated power, and
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Target (specification)
     - Limit
     - Release 1.1
     - Release 1.2
   * - Whole sign-off, partition / top
     - SIGNOFF PASS
     - 29 / 30 checks
     - SIGNOFF PASS, 29 / 30 checks
   * - Frozen against the previous release's routed layout
     - unchanged
     - ports, pins, pin order, outline, placement of kept cells
     - ports, netlist, clock tree, logic, placement, pins, pin order,
       outline; spares excepted
   * - ECO size, partition: cells added, removed, moved, nets rerouted
     - goals of the ECO
     - ECO 1: 240, 106, 0, 456
     - ECO 2: 551, 0, 0, 132 (goals 551, 0, 0, 132)
   * - ECO size, top: cells added, removed, moved, nets rerouted
     - goals of the ECO
     - ECO 1: 141, 79, 0, 284
     - ECO 2: 1,764, 0, 0, 353 (goals 1,764, 0, 0, 353)
   * - Spares: groups, share of standard-cell area, partition / top
     - 1% to 3%
     - none
     - 19, 2.52% / 63, 2.79%
   * - Farthest standard cell from a complete group, partition / top
     - 25 um
     -
     - 24.35 / 24.62 um
   * - Setup, partition, all modes and corners
     - slack >= 0
     - +121.3 ps
     - +121.3 ps (func, SS)
   * - Hold, partition
     - slack >= 0
     - +11.9 ps
     - +11.9 ps (FF)
   * - Setup and hold, top
     - slack >= 0
     - +110.9 / +13.1 ps
     - +110.5 / +13.1 ps
   * - Flat timing, top with four partitions
     - slack >= 0
     - +107.8 / +12.4 ps
     - +107.5 / +12.4 ps
   * - Static IR drop, partition, VDD / VSS
     - 0.4%
     - 0.208% / 0.243%
     - 0.209% / 0.243%
   * - Static IR drop, top, VDD / VSS
     - 2.0%
     - 1.259% / 1.586%
     - 1.259% / 1.586%
   * - Flat static IR drop (at 1.25 x)
     - 2.4% (3%)
     - 1.829% (2.286%)
     - 1.829% (2.286%), VSS at u_lane1
   * - Idle standard-cell power
     - at most 15% of virus
     - 3.64% (4.81 mW against 132.0 mW)
     - 3.64% (4.81 mW against 132.0 mW)
   * - Power at virus (TT), partition / block
     -
     - 39.32 / 243.1 mW
     - 39.32 / 243.1 mW
   * - Scan shift through every chain
     - 20 chains whole
     - pass
     - pass, lengths unchanged, spare flip-flops on no chain
   * - Memory BIST fault classes, final netlists
     - every class caught in every run
     - all caught in all 3 runs
     - all caught in all 3 runs
   * - Cells routed, partition / top / in all
     -
     - 15,137 / 42,813 / 103,361
     - 15,688 / 44,577 / 107,329
   * - SLVT share of cells
     - at most 32%
     - 0.59% in all
     - 0.57% in all
   * - Mutants, top / partition
     - 85% and 70%
     - 27/30, 19/20 / 30/30, 15/20
     - 27/30, 19/20 / 30/30, 15/20
   * - Coverage, lines and branches, top / partition
     - 90%
     - 99.3%, 98.2% / 100%, 98.3%
     - 99.3%, 98.2% / 100%, 98.3%
   * - Router markers, DRC, LVS
     - none
     - 0, pass, pass
     - 0, pass, pass (both levels)

Every change from release 1.1 is within a fraction of a picosecond and of
a percent. The top's worst setup path, whose cells and nets are released and
unchanged, lost 0.35 ps, of the size of the extra coupling of a tie wire or
of a neighbour net that the router laid again; the partition's VDD drop reads
0.20886%, against 0.208% recorded to three places for release 1.1; power
rises by the spares' leakage (runs/hase_lane_eco2_01_layout.rst,
runs/hase_gbx_eco2_01_layout.rst).

8 Release 1.1
=============

Release 1.1 is commit ``6a3f9a9`` for the design, flow, constraints and
sign-off settings. The released RTL, testbench and design descriptions of
1.0 stay locked and unchanged, and make still rebuilds the 1.0 databases.
ECO 1 is two patches in eco/, which ``make eco-source`` applies to a copy
under build/eco1/src, and a scripted stage a level on the released routed
database (``make eco-final LEVEL=...``, flow/eco.mk).

Why: the BIST of release 1.0 wrote 5555... to even rows and AAAA... to odd
rows, then the inverse. Run on the 1.0 final netlists with faults injected
into the memory models, it missed two rows of equal parity joined, a write
of one row that also reaches another, and a cell that cannot rise in its
first run after power-on (runs/hase_gbx_checks_16_mbist_fault_classes.rst,
design review R15).

What changed (Hase-GBX specification, section 8.3):

- Each partition's ``lane_bist`` runs 14 passes. Each writes every row with
  5555... inverted by one row address bit, true and inverted, alternately
  in ascending and descending order, and reads every row back. A test
  starts only once the line checker has answered, and takes 3,600 host
  cycles (516 before).
- The top's ``mbist_ctrl`` runs a march of three elements (MATS++) over one
  background word on the deskew memories.
- The bench checks the new duration and has three runs with joined rows and
  blocked transitions in place of three stuck-bit runs. The memory models
  inject joined and aliased rows and cells that cannot rise or fall.
- The register map and the BIST procedure are unchanged. BIST_DONE now
  comes about 3,650 host cycles after START.
- The partition gained 240 cells and lost 106, the top gained 141 and lost
  79. No released cell moved. 15 registers were added to each partition
  and 2 to the top, on their siblings' clock leaves and scan chains, so
  host chain 1 and line chain 0 of each partition and host chain 1 of the
  top are longer (integration notes, section 5).

Signed off: both ECO configurations (signoff/hase_lane_eco1.toml,
signoff/hase_gbx_eco1.toml), with the released limits, a [frozen] check
against the released layouts and goals on the ECO's size, give SIGNOFF
PASS, and every own check passes on the ECO layouts, the new BIST fault
classes included. The run is runs/hase_gbx_signoff_16_eco1_make_signoff.rst;
the layouts are in doc/images/hase_lane_eco1.png and
doc/images/hase_gbx_eco1.png, with the ECO's cells in red.

In the same checkout, ``make handoff`` built the views of both ECO levels
under build/handoff/ (GDS with fill and the partitions merged, LEF, Liberty
at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC for ``func`` and
``shift``). Eleven of its twelve view lines pass, and the top's ``func`` SDC
reads back with the timer warning of release 1.0 (open item
``handoff_sdc``). ``signoff run --release`` gave SIGNOFF PASS for
``hase_lane_eco1`` (29 checks and the record check) and ``hase_gbx_eco1`` (30
checks and the record check, the levels check on the ECO'd partition among
the 30) on the same layouts.

Open at release 1.1, each with its figure in signoff/pending:

- The inner code has no known-answer codeword from the line standard itself
  (design review R13).
- Nine mutants of the shipped RTL that no port shows (partition 92, 93, 101,
  105, 108; top 2, 4, 18, 104), each with its reason.
- The top's ``func`` SDC bounds the AXI reset to five gate inputs, which a
  timer reads back with a warning that other paths through them are cut.

.. image:: images/hase_lane_eco1.png
   :alt: partition after ECO 1
   :height: 260px

.. image:: images/hase_gbx_eco1.png
   :alt: top after ECO 1
   :height: 400px

Every figure below comes from hase_gbx signoff 16 (``make signoff`` at commit
``6a3f9a9`` with ``--record``). Check counts are the checks passed, the record
check not among them. Figures through a memory rest on its typical-only
view and the specification's stated power, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Target (specification)
     - Limit
     - Release 1.0
     - Release 1.1
   * - Whole sign-off, partition / top
     - SIGNOFF PASS
     - 27 / 28 checks
     - SIGNOFF PASS, 29 / 30 checks
   * - Frozen: ports, pins, pin order, outline, placement of kept cells
     - unchanged
     -
     - unchanged, both levels
   * - ECO size, partition: cells added, removed, moved, nets rerouted
     - 269, 106, 0, 519
     -
     - 240, 106, 0, 456
   * - ECO size, top: cells added, removed, moved, nets rerouted
     - 160, 79, 0, 337
     -
     - 141, 79, 0, 284
   * - Setup, partition, all modes and corners
     - slack >= 0
     - +133.8 ps
     - +121.3 ps (func, SS)
   * - Hold, partition
     - slack >= 0
     - +11.9 ps
     - +11.9 ps (FF)
   * - Setup and hold, top
     - slack >= 0
     - +111.9 / +13.1 ps
     - +110.9 / +13.1 ps
   * - Flat timing, top with four partitions
     - slack >= 0
     - +109.3 / +12.4 ps
     - +107.8 / +12.4 ps
   * - Static IR drop, partition, VDD / VSS
     - 0.4%
     - 0.208% / 0.243%
     - 0.208% / 0.243%
   * - Static IR drop, top, VDD / VSS
     - 2.0%
     - 1.259% / 1.585%
     - 1.259% / 1.586%
   * - Flat static IR drop (at 1.25 x)
     - 2.4% (3%)
     - 1.828% (2.285%)
     - 1.829% (2.286%), VSS at u_lane1
   * - Idle standard-cell power
     - at most 15% of virus
     - 3.64%
     - 3.64% (4.81 mW against 132.0 mW)
   * - Power at virus (TT), partition / block
     -
     - 39.29 / 243.0 mW
     - 39.32 / 243.1 mW
   * - Memory BIST fault classes, final netlists
     - every class caught in every run
     - stuck bits only
     - stuck, joined, aliased, rise, fall: all caught in all 3 runs
   * - BIST_DONE after START
     -
     - 564 to 570 host cycles
     - 3,643 to 3,649 host cycles
   * - Scan shift through every chain
     - 20 chains whole
     - pass
     - pass, lengths 1,724 / 1,732 / 296 / 290 a partition, 3,607 / 3,608 /
       828 / 204 top
   * - Cells routed, partition / top / in all
     -
     - 15,003 / 42,751 / 102,763
     - 15,137 / 42,813 / 103,361
   * - SLVT share of cells
     - at most 32%
     - 0.56% in all
     - 0.59% in all
   * - Mutants, top / partition
     - 85% and 70%
     - 27/30, 19/20 / 30/30, 14/20
     - 27/30, 19/20 / 30/30, 15/20
   * - Coverage, lines and branches, top / partition
     - 90%
     - 99.3%, 98.4% / 100%, 99.1%
     - 99.3%, 98.2% / 100%, 98.3%
   * - Router markers, DRC, LVS
     - none
     - 0, pass, pass
     - 0, pass, pass (both levels)

9 Release 1.0
=============

Release 1.0 is commit ``9bc44a7`` for the design, flow, constraints and
sign-off settings, which the later commits leave as they are. They add the
hand-off read-back fix of commit ``1c09f4c`` and the documents. In a clean
checkout of ``9bc44a7`` with an empty build/, ``make signoff`` (hase_gbx
signoff 15, 44.4 minutes) rebuilt both levels to GDS and gave SIGNOFF PASS
in the whole sign-off of both levels, with every own check passing
(runs/hase_gbx_signoff_15_make_signoff.rst). In the same
checkout, brought to commit ``4a033c2``, ``make handoff`` then built every
hand-off view of both levels under build/handoff/: GDS with fill and the
partitions merged, LEF abstract, Liberty at SS, TT and FF, the final
netlist, SPEF at SS, TT and FF, and SDC for ``func`` and ``shift``. Eleven of
its twelve view lines pass, and the top's ``func`` SDC reads back with one
timer warning (open item ``handoff_sdc``). ``signoff run --release`` gave
SIGNOFF PASS for ``hase_lane`` (27 checks and the record check, at ``9bc44a7``)
and for ``hase_gbx`` (28 checks and the record check, at ``4a033c2``) on the
same layouts.
The integration notes (doc/integration.rst) describe placement, pins,
clocks, supply, scan, memory BIST and the views for the chip team.

Open at release, each with its figure in signoff/pending:

- The inner code has no known-answer codeword from the line standard itself
  (design review R13).
- Ten mutants that no port shows (partition 91, 92, 99, 103, 106, 109; top 3,
  4, 18, 104), each with its reason. Both levels' mutant checks pass (top 90%
  and partition 100% of all mutants, 95% and 70% of the control mutants).
- The top's ``func`` SDC bounds the AXI reset to five gate inputs, which a
  timer reads back with a warning that other paths through them are cut.

4.1 Targets and results
-----------------------

The table below is that of release 1.0; releases 1.1 and 1.2 have theirs
in their sections. Every figure below comes from hase_gbx signoff 15
(``make signoff`` at commit ``9bc44a7``, with ``--record`` into
runs/signoff.csv), unless a run is named. Check counts are the checks
passed, the record check, which a recording run does not compare, not among
them. Every figure through a memory rests on its typical-only view and the
specification's stated power, and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Target (specification)
     - Limit
     - Measured
   * - Host words per 363-cycle frame, each lane
     - 340
     - 340 (testbench ``workload``)
   * - Whole sign-off, partition
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks
   * - Whole sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
   * - Setup, partition, all modes and corners
     - slack >= 0
     - +133.8 ps (func, SS)
   * - Hold, partition, all modes and corners
     - slack >= 0
     - +11.9 ps (FF)
   * - Setup and hold, top, all modes and corners
     - slack >= 0
     - +111.9 ps setup (SS), +13.1 ps hold (FF)
   * - Flat timing, top with four partitions, both modes
     - slack >= 0
     - +109.3 ps setup (SS), +12.4 ps hold (FF)
   * - Static IR drop, partition share
     - 0.4%
     - VDD 0.208%, VSS 0.243%
   * - Static IR drop, top share, with partition power
     - 2.0%
     - VDD 1.259%, VSS 1.585%
   * - Flat static IR drop at virus power (at 1.25 x)
     - 2.4% (3%)
     - 1.828% (2.285%), VSS at u_lane1
   * - Idle standard-cell power
     - at most 15% of virus
     - 3.64% (4.80 mW against 131.9 mW)
   * - Virus: shifter outputs per host cycle
     - 0.98 to 1.02
     - 0.9987 to 1.0002
   * - Virus: parity outputs per host cycle
     - 0.78 to 0.82
     - 0.7988 to 0.8002
   * - Virus: staging XOR cells per host cycle
     - at least 0.59
     - 0.616 each lane (random data 0.50)
   * - Virus: encoder XOR cells per host cycle
     - at least 0.64
     - 0.6665 to 0.6668 (random data 0.50)
   * - Power at virus (TT)
     -
     - partition 39.29 mW, block 243.0 mW
   * - Cells, partition / top / in all (plan corrected)
     - about 13,300 / 35,000 / 88,000 placed
     - 13,232 / 35,657 / 88,585 placed, 15,003 / 42,751 / 102,763 routed
   * - SLVT share of cells
     - at most 32%
     - 0.02% partition, 1.33% top, 0.56% in all
   * - Channels between partitions
     - at most 10 um
     - 8.17 um
   * - Scan shift through every chain, final netlists
     - 20 chains whole
     - 20 chains pass
   * - Memory BIST of all 40 register files, final netlists
     - pass
     - pass, stuck bits caught (hase_gbx checks 13)
   * - Router markers, DRC, LVS
     - none
     - 0, pass, pass (both levels)
   * - Mutants, top / partition
     - 85% and 70%
     - 27/30, 19/20 / 30/30, 14/20
   * - Coverage, lines and branches, top / partition
     - 90%
     - 99.3%, 98.4% / 100%, 99.1%
   * - Die area, partition / top (goal)
     - 7,654 / 50,770 um2
     - 7,653.4 / 50,769.5 um2

The drop maps of both levels and of the flat sum are drawn by ``make ir-maps``
(doc/images, red at each level's share). Those named ``*_before`` come from
the derived virus on the layouts of record (hase_gbx signoff 14), when the
top's VSS drop was 2.312%, the partition's 0.390% and the flat sum 2.703%.
Three changes cleared the hot spots with timing kept: free sites beside every
clock cell, bump pads landing on every M9 strap of their net under them, and
the top's M7 straps at half the pitch (specification, section 15).

.. image:: images/flat_ir_vss_before.png
   :alt: flat VSS drop before
   :height: 300px

.. image:: images/flat_ir_vss.png
   :alt: flat VSS drop after
   :height: 300px
