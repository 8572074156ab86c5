# Hase-GBX

Hase-GBX is the host-to-line inner-FEC encoder and rate-matching gearbox for
the four 200G lanes of one 800G retimer port, in ASAP7. It locks each
212.5 Gb/s host lane to its alignment markers, removes up to 64 words of skew,
interleaves each lane, adds a (128,120) extended-Hamming code and a 64-bit pad
per 544 codewords, and sends four 226.875 Gb/s line lanes of 192-bit words on
a 1.18 GHz line clock. The top level `hase_gbx` places four copies of the
hardened lane partition `hase_lane` and 12 deskew memories; each partition
holds 7 more memories.

<img src="doc/images/hase_gbx_eco5_base_routed.png" alt="base grade top of release 1.8, routed" height="250">

The block is at release 1.8: ECO 5 on each of its four builds, the base
grade (release 1.4), the speed grade (release 1.5), the compact derivative
(release 1.6) and the low-power release (release 1.7). ECO 5 repairs the
top's resets and control crossing: both halves of the exchanges between
the register block and the host domain restart together from either reset,
the register block catches the host reset itself, a CONTROL write waits
while the last value is on its way, the line port stays clear through a
line reset of any width, and the AXI handshake outputs fall with a
synchronizer of their own, held to 394 ps by an own check. Each build keeps
its routed partition and has a new top laid out from synthesis to GDS in
the footprint of its shipped top: the same die, ports, pin positions, pin
order, bump map and host-to-line latency. The builds themselves are as
before. The low-power release is release 1.3's function with three staging
entries in place of six, in release 1.4's footprint, below the 118.8 mW
power target that ECO 4 missed in place. The compact derivative is release
1.3's function laid out at 60% starting utilization, about 12.5% smaller,
with release 1.4's ports and pin order. The speed grade is release 1.3's
function with both functional clocks 15% faster (`clk_line` 0.7358 ns,
`clk_host` 0.7856 ns, `clk_axi` 1.4716 ns) in release 1.4's footprint.
Release 1.4 is release 1.3 with ECO 4, a power recovery in place on the
routed layouts of both levels. Release 1.3 made the AXI handshake outputs
carry the synchronized AXI reset (ECO 3), release 1.2 added spare cells
(ECO 2), and release 1.1 a stronger memory BIST (ECO 1).

Release 1.8 is signed off by two runs, recorded in
runs/hase_gbx_signoff_23_eco5_make_signoff.rst. hase_gbx signoff 23
(`make signoff` from a clean checkout of commit `0d5522c` with an empty
build/) rebuilt release 1.0 to GDS, applied ECOs 1 to 4, built the speed
grade, the compact derivative and the low-power release, laid out the
new top of each build, and gave SIGNOFF PASS in the whole sign-off of each
build's partition and new top. hase_gbx signoff 25
(`scripts/signoff.sh eco5-base` at commit `c74e866`, on the same layouts)
gave SIGNOFF PASS for the base grade's partition under its new top's feed
points and for that top. Every own check passes on all four builds but the
base grade's power target, which stays open (below and in
signoff/pending); the low-power release meets it. The base grade's own
checks passed in hase_gbx signoff 25 and, for its top's floorplan, in
hase_gbx checks 27 (commit `147ab72`); the other three builds' passed in
hase_gbx signoff 23 and, for the AXI reset bench's bad netlist, in
hase_gbx checks 25 (commit `f168f03`). `make handoff` wrote the views of
the four new tops on their partitions and passed all twelve view lines of
each (hase_gbx checks 26, commit `c74e866`). `signoff run --release` was
not run on release 1.8's configurations.

The history of releases 1.0 to 1.8, with what each release changed and why,
its sign-off and hand-off runs and its own table of figures, is in the
[Hase-GBX release notes](doc/release_notes.rst). Placement, pins, clocks,
resets, supply, scan, memory BIST, the AXI reset, the four builds and the
views for the chip team are described in the
[Hase-GBX integration notes](doc/integration.rst).

## Targets and results

The partitions' figures come from hase_gbx signoff 23 (`make signoff` at
commit `0d5522c` with `--record`, runs/hase_gbx_signoff_23_eco5_make_signoff.rst),
as do the four tops; the base grade's partition under its new top comes
from hase_gbx signoff 25 (`c74e866`, the same record), and the hand-off
lines from hase_gbx checks 26 (`make handoff` at `c74e866` on the same
layouts). The partitions are
those of releases 1.4 to 1.7 and gave the same figures as in hase_gbx
signoff 22, but for the base grade's drop under its new top's feed points. Mutants and coverage are those of the shipped RTL, ECO 5's at
the top and ECO 1's in the partition, which the first three builds share,
and the low-power release's own partition. Check counts are the checks
passed, the record check not among them. Figures through a memory rest on
its typical-only view and the specification's stated power, and are
estimates. The speed grade's limits are the base grade's with the faster
clocks (Hase-GBX specification, section 13.7), the derivative's the base
grade's with its die areas and power bar (section 13.8), and the low-power
release's the base grade's (section 13.9).

| Target (specification) | Limit | Release 1.8, base grade | Release 1.8, speed grade | Release 1.8, compact derivative | Release 1.8, low-power |
|---|---|---|---|---|---|
| Clocks `clk_line` / `clk_host` / `clk_axi` | | 0.8462 / 0.9035 / 1.6924 ns | 0.7358 / 0.7856 / 1.4716 ns | as the base grade | as the base grade |
| Host words per 363-cycle frame, each lane | 340 | 340 | 340 | 340 | 340 |
| Staging entries, registers of a partition | 3 to 6 | 6, 4,042 | the same RTL | the same RTL | 3, 3,268 |
| Word 0 after its marker, inner-FEC / bypass (host cycles, from the `clk_host` edge that drives the marker to the `clk_line` edge that drives word 0, deskew delay 0) | 65.1 to 68.1 / 60.0 to 63.0 | 66.32 to 67.07 / 61.37 | the same RTL | the same RTL | 66.22 to 67.07 / 61.37 |
| Whole sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 29 / 30 checks | SIGNOFF PASS, 29 / 30 checks | SIGNOFF PASS, 29 / 30 checks | SIGNOFF PASS, 29 / 30 checks |
| Die area, partition / top | 1.4: 7,654 / 50,770 um2; compact: 6,700 / 44,300 um2 | 7,653.4 / 50,769.5 um2 | same | 6,693.8 / 44,284.7 um2 | 7,124.5 / 50,769.5 um2 |
| Die, partition / top | top at least 150 um wide (compact) | 106.164 x 72.090 / 159.894 x 317.520 um | same | 102.870 x 65.070 / 153.144 x 289.170 um | 102.276 x 69.660 / 159.894 x 317.520 um |
| Ports, pins, pin order and outline of the top, against the shipped top's routed layout | kept | kept (frozen check) | kept | kept | kept |
| Setup at SS, partition / top, both modes | 0 | +75.7 / +64.7 ps | +165.1 / +99.2 ps | +102.2 / +125.4 ps | +86.1 / +66.3 ps |
| Hold at FF, partition / top, both modes | 0 | +8.5 / +7.0 ps | +13.4 / +13.5 ps | +11.6 / +11.4 ps | +3.9 / +4.6 ps |
| Flat timing, top with four partitions, setup SS / hold FF | 0 | +41.3 / +4.2 ps | +105.8 / +11.8 ps | +88.0 / +6.3 ps | +56.0 / +6.7 ps |
| AXI handshake outputs low after `rst_axi_n`, SS (own check, clear arcs on) | 394 ps | 388.5 ps | 337.4 ps | 387.1 ps | 380.1 ps |
| Static IR drop, partition, VDD / VSS | 0.4% | 0.209% / 0.220% | 0.204% / 0.259% | 0.209% / 0.219% | 0.167% / 0.210% |
| Static IR drop, top, VDD / VSS | 2.0% | 1.079% / 1.551% | 1.293% / 1.713% | 1.841% / 1.773% | 1.358% / 1.325% |
| Flat static IR drop | 2.4% | 1.771% | 1.972% | 2.050% | 1.534% |
| Standard-cell power at the virus, all levels (own check, TT) | base and low-power 118.8 mW; compact 132.034 mW | 123.411 mW, open | 152.548 mW, no target | 129.558 mW | 114.234 mW |
| Idle standard-cell power | 15% of virus | 3.667 mW, 2.97% | 5.472 mW, 3.59% | 4.710 mW, 3.64% | 3.946 mW, 3.45% |
| Power at virus (TT), partition / block, sign-off | | 38.40 / 234.6 mW | 42.42 / 263.7 mW | 38.64 / 241.0 mW | 36.17 / 225.5 mW |
| SLVT share of cells | at most 32% | 0.23% in all | 1.24% in all | 0.55% in all | 0.26% in all |
| Cells routed, partition / top | | 15,208 / 41,014 | 15,591 / 44,242 | 15,359 / 44,100 | 13,193 / 41,293 |
| Channels between partitions | at most 10 um | 8.166 um | 8.166 um | 8.082 um | 9.828 um |
| Spares: share of standard-cell area, partition / top | 1% to 3% | 2.61% / 2.95% | 2.38% / 2.67% | 2.19% / 2.55% | 2.44% / 2.89% |
| Farthest standard cell from a complete group, partition / top | 25 um | 24.35 / 24.57 um | 24.38 / 24.35 um | 24.81 / 24.68 um | 23.30 / 24.14 um |
| Gray write pointer, spread of the bits at the first synchronizer stage, SS / FF | one `clk_host` period less 33 ps | 23.8 / 10.7 ps (870.5) | 19.1 / 8.0 ps (752.6) | 28.2 / 12.1 ps (870.5) | 3.7 / 1.6 ps (870.5) |
| Hand-off views read back | 12 lines | 12 pass | 12 pass | 12 pass | 12 pass |
| Scan shift through every chain | 20 chains whole | pass | pass | pass | pass |
| Memory BIST fault classes, final netlists | every class caught in every run | all caught in all 3 runs | all caught in all 3 runs | all caught in all 3 runs | all caught in all 3 runs |
| Reset cases at the top's ports (bench, RTL and final netlists) | pass; the shipped top fails each | pass | pass | pass | pass |
| Mutants, top / partition | 85% and 70% | 26/30, 19/20 / 30/30, 15/20 | the same RTL | the same RTL | the top's RTL; partition 30/30, 15/20 |
| Coverage, lines and branches, top / partition | 90% | 99.3%, 98.3% / 100%, 98.3% | the same RTL | the same RTL | the top's RTL; partition 100%, 98.3% |
| Router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass (both levels) | 0, pass, pass (both levels) | 0, pass, pass (both levels) |

The release notes compare each release with the one before it. The
specification's section 13.6 gives release 1.4's power by kind of cell and
unit, section 13.7 the speed grade's plan and forecasts, and section 13.8
the compact derivative's area budget, fixed widths, congestion, hold
buffers, IR and power.

## What is closed and what is open

Closed, each release with what it changed, why, and its sign-off and
hand-off runs in the [Hase-GBX release notes](doc/release_notes.rst):
- Specification, interface and review table (doc/), with R1 to R116, L1
  to L12 and the later closure items, their tests and results; integration notes.
- Python reference model with known-answer vectors and the virus payload
  (model/, tests/cases/), matched by a SystemVerilog model in the testbench.
- Full-size RTL of both levels with all 40 memories, frozen at `48eda5a`,
  and constraints by mode (`func`, `shift`) for both levels.
- Self-checking top-level testbench with 12 runs, all passing at both levels
  on the RTL and on the final netlists.
- Release 1.0, both levels laid out to GDS with their views and signed off
  by `make signoff` (the release notes, section 9 Release 1.0).
- Release 1.1, ECO 1, the stronger memory BIST with its fault classes judged
  on the final netlists (the release notes, section 8 Release 1.1).
- Release 1.2, ECO 2, spare groups in both levels and their check (the
  release notes, section 7 Release 1.2).
- Release 1.3, ECO 3, the AXI handshake at reset by a metal-only change at
  the top (the release notes, section 6 Release 1.3).
- Release 1.4, ECO 4, the power recovery in place on both levels, signed
  off with the margin kept, the spares and the clock arrival as they were
  (the release notes, section 5 Release 1.4). Its hand-off constraints are
  written one mode and corner a session and read back at their corner.
- Release 1.5, the speed grade, planned from release 1.3 timed at the
  grade's clocks and read by an independent reviewer (R63 to R86), built
  to GDS at both levels in release 1.4's footprint with the spares in its
  base layers, and signed off at both levels and flat (the release notes,
  section 4 Release 1.5).
- Release 1.6, the compact derivative, planned from release 1.3's and
  1.4's layouts and read by an independent reviewer (R87 to R101), built
  to GDS at both levels at 60% starting utilization with release 1.4's pin
  order, IR run on its first routed layout, and signed off at both levels
  and flat (the release notes, section 3 Release 1.6). The Gray write
  pointer's skew is reported on all three builds (R69).
- Release 1.7, the low-power release, planned from the power breakdown of
  releases 1.3 and 1.4 by kind and unit and read by an independent
  reviewer (L1 to L12), with three staging entries and the inner-FEC fill
  mark at 26 pairs as a patch to a copy of release 1.3's sources, the
  bench's checks of that change as a bench patch with six bad copies, its
  own virus payload, built to GDS at both levels in release 1.4's top
  footprint with both levels sized after routing, power read on the first
  routed layouts, and signed off at both levels and flat with its power
  target met (the release notes, section 2 Release 1.7).
- Release 1.8, ECO 5 on every build: the four faults of the top's resets
  and control crossing found at the ports of releases 1.4 to 1.7 (R102 to
  R106) and the unbounded fall of the AXI handshake outputs (R107)
  repaired as patches to a copy of the released sources, read twice by a
  reviewer who had no part in the repair (R108 to R116), with the bench's
  reset cases that the shipped top fails, and a new top for each build in
  its shipped top's footprint on its partition, signed off at both levels
  and flat (the release notes, section 1 Release 1.8).
- The project's own checks, each with a bad input that it rejects: flat
  timing, flat IR, idle power and virus activity, scan shift, four-state
  power-on, cell counts, floorplan, scan and bump targets, memory BIST, the
  partition's feed points, the spares, the AXI reset bench, the mask layers
  of a metal-only change, the hand-off views, the grade's clock periods,
  the grade's path table, the footprint and the pin order of two
  abstracts, the Gray pointer's skew, the fall of the AXI handshake
  outputs at an AXI reset, and the bench's reset cases on the shipped top.

Three items stay open, each with its figure in signoff/pending and none of
them a sign-off check:
- The power target of ECO 4 in the base grade: 123.411 mW of standard
  cells at the virus in release 1.8 (124.563 mW in release 1.4) against
  118.8 mW, after three attempts in release 1.4 (sizing in place, sizing
  with buffers taken out, a new clock tree). Registers draw half of it and
  are the kit's smallest scan flip-flop (Hase-GBX specification, section
  13.6). The low-power release, with fewer registers, meets it at
  114.234 mW.
- The inner code has no known-answer codeword from the line standard itself
  (design review R13).
- Ten mutants of the shipped RTL that no port shows (partition 92, 93, 101,
  105, 108; top 2, 4, 18, 19, 104), each with its reason.

The checks have known weaknesses, each measured or reasoned and none hiding
a failure that is known. They are listed in the
[Hase-GBX integration notes](doc/integration.rst), section 11 Known
limitations. Among them: the synchronizers' MTBF is not checked in any
build (R70), the derivative's density bars are core averages (R92), and
its flat drop keeps the least margin of the four builds, 2.048% against
2.4% (R87), the low-power release keeps 5 ps of hold margin after
routing and its fill mark holds the latency at three, four and six staging
entries only (L10), and the AXI handshake outputs' fall keeps only
5.5 ps of the 394 ps on the base grade and 6.9 ps on the compact
derivative, since no layout stage times that path.

## Building and testing

The test command is `make ci` (what `.ci/run` calls, 62 steps; a clean clone at commit `9ed35c4` with an empty HOME gave 62 passed, 0 failed in 28.1 minutes beside a sign-off run of the base grade and the hand-off, and one at `0d5522c` the same in 24.5 minutes beside `make signoff`; it was not run alone). It runs the
model tests, the lock and design checks of the released sources, applies
the ECO patches to a copy of them, checks the lock and the design
description of the ECO 2, ECO 3 and ECO 4 configurations, runs the bench of
release 1.1 at both levels, checks the speed grade's sources, lock and
design descriptions, the bad cases of its clock-period reader and path
table, and the early sign-off of its partition placed in release 1.4's
footprint, checks the compact derivative's sources, lock and design
descriptions and the early sign-off of its partition placed in its own
outline, checks the low-power release's sources, runs its partition's
bench and the early sign-off of its partition placed in its own outline in
release 1.4's pin order, then makes ECO 5's copy of each build, checks their
design descriptions, runs the bench of the base grade's and the low-power
release's copies with the reset cases, the reset cases on the shipped top,
each of which must fail there (`make eco5-bench-bad`), and the four-state
power-on of the repaired top, runs the bad cases of the Gray pointer's skew
and of the abstracts' footprint and pin order, then the mutants and the
coverage of both levels on the shipped RTL (the top's of ECO 5, the
partition's of ECO 1), the four-state power-on simulation with its bad
case, the partition flow through placement with its floorplan and scan
check, its scan shift simulation (each with a bad case that must be
rejected), equivalence of the placed partition netlist with the RTL, the
bad cases of the flat IR and power checks and of the power target, and the
early sign-off of the released top and of ECO 5's base top, synthesized.
It closes with a line `ci: N passed, M failed`. The checks that need both
levels routed, the spare check, the handshake bound and the four-state run
on the final netlists among them, run in `make signoff`, outside CI; their
results are in runs/.

Other targets:

| Command | Result |
|---|---| --- |
| `make signoff` | release 1.0 to GDS, ECOs 1 to 4, then two streams side by side: ECO 5 on the base grade, the low-power release to GDS and ECO 5 on it, and the speed grade and the compact derivative each to GDS with ECO 5 on it, each with the whole sign-off of the build's partition and new top and every own check on their layouts; summary in build/signoff_all (`scripts/signoff.sh eco5-BUILD` one build whose layouts stand) |
| `make signoff-shipped` | releases 1.4 to 1.7 as shipped: release 1.0 to GDS, ECOs 1 to 4, the three derived builds, the whole sign-off of both levels of each and every own check on them; summary in build/signoff_shipped |
| `make eco5-final BUILD=...` | ECO 5's top of one build (`base`, `speed`, `compact`, `lp`): its patched copy (`make eco5-source`), synthesis and layout to GDS in the shipped top's footprint on the build's partition, under build/eco5/BUILD (`make eco5-stage BUILD=... STAGE=...` up to one stage, `make eco5-layout` all four) |
| `make eco5-check-floorplan BUILD=...`, `make eco5-spare-check BUILD=...` (`-bad`), `make eco5-pictures BUILD=...`, `make eco5-ir-maps BUILD=...` | the new top's floorplan, bump and feed-point targets, its spares, its pictures, its drop maps from the whole sign-off runs |
| `make eco5-bench-bad`, `make eco5-bench-repaired` | the reset cases of ECO 5's bench, each alone: each must fail on the shipped top, and pass on the repaired one |
| `make axi-reset-bound` | the latest fall of the five AXI handshake outputs after `rst_axi_n` at SS and FF on one routed top, with clear arcs on, against 394 ps (`AXI_RESET_DB`, `AXI_RESET_SDC`, `AXI_RESET_LANE_DIR`, `AXI_RESET_SYNC`; `axi-reset-bound-bad` for a tightened bound and a hidden path) |
| `make signoff-lp` | releases 1.0 to 1.4 to GDS without their sign-off, release 1.4's power breakdown, then the low-power release alone as in `make signoff`; summary in build/signoff_lp |
| `make lp-layout` | the low-power release's partition, then its top, from synthesis to GDS and views under build/lp (`make lp-final LEVEL=...` one level, `make lp-stage LEVEL=... STAGE=...` up to one stage, `make lp-source` the patched copy) |
| `make lp-pictures LEVEL=...`, `make lp-check-floorplan LEVEL=...`, `make lp-spare-check LEVEL=...`, `make lp-power-sources LEVEL=...` | the release's pictures (placed, routed, the partition's global-route congestion), floorplan targets, spare check and feed points |
| `make lp-bench`, `make lp-bench-bad` | the release's bench with its own checks judged, and its six bad copies, each rejected by its own check |
| `make lp-power` | the release's power by kind of cell and unit beside release 1.3's and 1.4's (after `make eco4-power` and the release's `make power-activity`) |
| `make signoff-compact` | releases 1.0 to 1.4 to GDS without their sign-off, then the compact derivative alone as in `make signoff`; summary in build/signoff_compact |
| `make compact-layout` | the compact derivative's partition, then its top, from synthesis to GDS and views under build/compact (`make compact-final LEVEL=...` one level, `make compact-stage LEVEL=... STAGE=...` up to one stage) |
| `make compact-pictures LEVEL=...`, `make compact-check-floorplan LEVEL=...`, `make compact-spare-check LEVEL=...`, `make compact-power-sources LEVEL=...` | the derivative's pictures (placed, routed, global-route congestion), floorplan targets, spare check and feed points |
| `make gray-skew` | the Gray write pointer's spread at the first synchronizer stage of a routed partition at SS and FF (`GRAY_SKEW_DB`, `GRAY_SKEW_SDC`, `GRAY_SKEW_OUT`; `gray-skew-bad` for the bad case) |
| `make signoff-speed` | releases 1.0 to 1.4 to GDS without their sign-off, then the speed grade alone as in `make signoff`; summary in build/signoff_speed |
| `make speed-layout` | the speed grade's partition, then its top, from synthesis to GDS and views under build/speed (`make speed-final LEVEL=...` one level, `make speed-stage LEVEL=... STAGE=...` up to one stage) |
| `make speed-baseline`, `make speed-flat`, `make speed-paths` | release 1.3's layouts timed at the grade's clocks by level, mode and corner, and flat; the same sessions on the grade's layouts (`speed-baseline-bad`, `speed-clocks-bad` for the bad cases) |
| `make speed-footprint` | the grade's footprint files written again from release 1.4's routed layouts |
| `make speed-pictures LEVEL=...`, `make speed-check-floorplan LEVEL=...`, `make speed-spare-check LEVEL=...` | the grade's pictures, floorplan targets and spare check |
| `make signoff-eco1`, `make signoff-eco2`, `make signoff-eco3` | release 1.1, 1.2 or 1.3: its ECOs and the whole sign-off of both of its configurations |
| `make handoff` | hand-off views of release 1.8, each build's partition and new top under build/handoff_eco5_BUILD/, the constraints one file a mode and corner, read back and judged |
| `make handoff-shipped` | hand-off views of releases 1.4 to 1.7, release 1.4 under build/handoff/, the speed grade under build/handoff_speed/, the compact derivative under build/handoff_compact/ and the low-power release under build/handoff_lp/, each level's abstract of the grade compared with the base grade's, the derivative's and the low-power partition's held to the base grade's pin order, and the low-power top's to the base grade's footprint (`make handoff-grade` one grade: `HANDOFF_LANE_BUILD=build/eco2 HANDOFF_TOP_BUILD=build/eco3` for release 1.3, `HANDOFF_BUILD=build/eco2 HANDOFF_TOP_SDC_DIR=constraints` for 1.2, `build/eco1` for 1.1, `build` for 1.0; `make handoff-bad` and `make handoff-footprint-bad` for the bad cases, the latter with a swapped pin order too) |
| `make synth LEVEL=hase_lane` | build/hase_lane/synth/1_synth.v |
| `make place_detail LEVEL=hase_lane` | floorplan, grid, scan, placement under build/hase_lane/results |
| `make abstract LEVEL=hase_lane` | partition LEF and timing views |
| `make place_detail LEVEL=hase_gbx` | the top, with the partition views |
| `make final LEVEL=...` | clock tree, routing, ECO, fill, GDS |
| `make power-sources LEVEL=...` | bump (top) or partition feed points from the grid stage into the sign-off settings |
| `make equiv LEVEL=...` | equivalence of the synthesized netlist with the RTL |
| `make early LEVEL=...` | early sign-off of constraints and taps |
| `make bench` | the testbench through sign-off |
| `make check-floorplan LEVEL=...` | floorplan, scan and bump targets |
| `make scan-shift LEVEL=...` | shift through every chain |
| `make four-state` | four-state power-on simulation and its bad case |
| `make four-state-final` | the same on the final netlists of release 1.4, spares included, and its bad netlist |
| `make counts` | cell counts, SLVT share, channels |
| `make flat-timing` | flat timing of the top with its partitions, both modes, SS and FF |
| `make flat-ir` | flat static drop from both levels' sign-off maps |
| `make power-activity` | idle and virus power and switching on the final netlists |
| `make mbist-final` | memory BIST of all 40 register files on the final netlists (`-bad` with stuck bits) |
| `make mbist-final-classes` | the BIST fault classes (stuck, joined, aliased, rise, fall), each judged in every run |
| `make eco-source` | the released sources with the ECO patches, under build/eco1/src |
| `make eco-final LEVEL=...` | ECO 1 on a level's released layout: synthesis, netlist edits, placement, routing, repair, fill, GDS, views |
| `make eco-frozen LEVEL=...` | the ECO's removed cells into its sign-off settings |
| `make eco-picture LEVEL=...` | the ECO layout with its cells marked, in doc/images |
| `make ir-maps` | pictures of each level's and the flat drop maps |
| `make spare-final LEVEL=...` | ECO 2 on a level's ECO 1 layout: free-site query, spare groups, tie nets routed alone, fill, GDS, views |
| `make spare-check LEVEL=...` | the level's spares against the plan (`-bad` with a group removed and an input left open) |
| `make spare-plan` | the plan's figures: mix, reach and the delay of a fix at the farthest group |
| `make spare-picture LEVEL=...` | the ECO 2 layout with its spares marked, in doc/images |
| `make eco3-source` | the released sources with ECO 1's and ECO 3's patches, and the top's constraints, under build/eco3/src |
| `make eco3-plan` | the pin and net of ECO 3 found on ECO 2's top, and the handshake timed before and after the move |
| `make eco3-final` | ECO 3 on ECO 2's top: synthesis of the patched RTL, the metal change, final database, GDS, handshake paths in both modes |
| `make eco3-bench-final` | the reset test on the final netlists (`eco3-bench-bad` with a netlist whose ready carries no reset) |
| `make eco3-layers` | the mask layers that differ from release 1.2's GDS (`-bad` with an M1 box added) |
| `make eco3-picture` | the ECO 3 top with the rewired nets framed, whole and around the change |
| `make eco4-final LEVEL=...` | ECO 4 on release 1.3's layout of the level: sizing, buffers taken out, changed nets routed, fill, GDS, views, slack reports in both modes |
| `make eco4-frozen LEVEL=...` | the resized clock buffers and removed buffers into the level's ECO 4 sign-off settings |
| `make eco4-forecast LEVEL=...` | each lever's power, setup and hold on release 1.3's layout |
| `make eco4-tree-trial` | the partition's clock tree built again with smaller buffers, against the released tree |
| `make eco4-power` | the power check on release 1.3 and on ECO 4, and the breakdown by kind of cell and unit |
| `make power-target` | the virus's standard-cell power against ECO 4's target, or `POWER_TARGET_MW` (the derivative's 132.034 mW; `-bad` with two bad summaries); the low-power release's target is ECO 4's |
| `make eco4-spare-plan` | the spare plan's figures at ECO 4's worst slack |
| `make eco4-picture LEVEL=...` | the ECO 4 layout with its changed cells marked, in doc/images |
| `signoff run signoff/hase_gbx_eco5.toml` | the whole sign-off of release 1.8's base top, after `signoff/hase_lane_eco4.toml`; `hase_gbx_speed_eco5.toml`, `hase_gbx_compact_eco5.toml` and `hase_gbx_lp_eco5.toml` after their grade's partition configuration are the other builds' |
| `signoff run signoff/hase_gbx_speed.toml` | the whole sign-off of the speed grade's top, after `signoff/hase_lane_speed.toml` |
| `signoff run signoff/hase_gbx_compact.toml` | the whole sign-off of the compact derivative's top, after `signoff/hase_lane_compact.toml` |
| `signoff run signoff/hase_gbx_lp.toml` | the whole sign-off of the low-power release's top, after `signoff/hase_lane_lp.toml` |
| `signoff run signoff/hase_gbx_eco4.toml` | the whole sign-off of the top of release 1.4, after `signoff/hase_lane_eco4.toml`; `hase_gbx_eco3.toml` with `hase_lane_eco2.toml` is release 1.3's, `LEVEL_eco2.toml` 1.2's, `LEVEL_eco1.toml` 1.1's, `LEVEL.toml` 1.0's |

Required tools: the machine's `signoff` command is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence use the tools listed in tools/README.rst, with
their versions. The ASAP7 kit and the flow's platform files are read in
place from `$FLOW_HOME/platforms/asap7`, and Python 3 with pytest and NumPy
runs the model tests. Outputs go to build/, which is not kept in the
repository.

## Repository

| Folder | Content |
|---|---| --- |
| rtl/ | SystemVerilog of release 1.0: package, wrappers (rtl/lib), partition (rtl/lane), top (rtl/top) |
| eco/ | ECO patches against the released sources, the make file that applies them, the ECO 3 bench targets, the low-power release's patches (staging, constraints, virus payload, bench) with its bench targets, and ECO 5's patches (RTL, constraints of both grades, bench) with its bench targets |
| tb/ | testbench, reference model package, own models of the register files |
| model/, tests/ | Python reference model, its tests and vectors |
| constraints/ | SDC for each level and mode; constraints/speed the speed grade's, with its clock periods; the AXI handshake bound read with clear arcs on |
| flow/ | layout stage scripts and per-level settings; flow/speed the speed grade's settings and footprint files (release 1.4's outline and pins, which the compact derivative reads for its pin order); flow/compact the derivative's settings; flow/lp the low-power release's; flow/eco5 ECO 5's base top's settings and its power stage's |
| tools/ | tool commands, synthesis script, equivalence job |
| checks/ | floorplan, scan, cell count, flat timing, flat IR, power, memory BIST, spare, abstract footprint, Gray pointer skew and AXI handshake bound checks |
| signoff/ | sign-off settings, locked limits, pending items |
| scripts/ | CI steps, `make signoff`, run-table rows from stage reports |
| runs/ | run table (worst setup and FF hold slack a stage) and run records |
| doc/ | specification, interface, review, integration notes, release notes, pictures |
