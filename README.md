# Hase-GBX

Hase-GBX is the host-to-line inner-FEC encoder and rate-matching gearbox for
the four 200G lanes of one 800G retimer port, in ASAP7. It locks each
212.5 Gb/s host lane to its alignment markers, removes up to 64 words of skew,
interleaves each lane, adds a (128,120) extended-Hamming code and a 64-bit pad
per 544 codewords, and sends four 226.875 Gb/s line lanes of 192-bit words on
a 1.18 GHz line clock. The top level `hase_gbx` places four copies of the
hardened lane partition `hase_lane` and 12 deskew memories; each partition
holds 7 more memories.

<img src="doc/images/hase_gbx_routed.png" alt="routed top level" height="400"> <img src="doc/images/hase_gbx_ir_vss.png" alt="top VSS drop" height="400">

The block is signed off at release 1.2, which is release 1.1 with ECO 2,
spare cells added to the base layers of both levels for metal-only changes.
Release 1.1 is release 1.0 with ECO 1, a stronger memory BIST. One run of
`make signoff` from a clean checkout with an empty build/ (hase_gbx signoff
17, commit `f8513fa`) rebuilt release 1.0 to GDS, applied ECO 1 and then
ECO 2 to the partition `hase_lane` and the top `hase_gbx`, gave SIGNOFF PASS
in the whole sign-off of both ECO 2 configurations, and every one of the
project's own checks passed on the ECO 2 layouts. Three items stay open,
none of them a sign-off check (below and in signoff/pending).

## Release 1.2

Release 1.2 is commit `f8513fa` for the design, flow, constraints and
sign-off settings; the later commits add the run records and documents.
It is release 1.1 with ECO 2, spare cells added to the base layers of both
levels. The RTL, the function, the ports and every released cell are
unchanged. The released RTL, testbench and design descriptions of 1.0 and
ECO 1's two patches stay locked and unchanged, and make still rebuilds the
1.0 and 1.1 databases; `make signoff-eco1` still signs off release 1.1.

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
- A spare check (`make spare-check`) holds each level to the plan: the mix of
  every group, the reach, the share, the ties, no spare on a released or
  clock net, none in a partition, a region or a clock driver's keep-out. It
  fails on a layout with a group removed and on one with a spare input left
  open (`make spare-check-bad`).
- The four-state power-on now also runs on the final netlists of both
  levels, spares included (`make four-state-final`), with a bad netlist in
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
included. The run is runs/hase_gbx_signoff_17_eco2_make_signoff.rst; the
layouts are in doc/images/hase_lane_eco2.png and
doc/images/hase_gbx_eco2.png, with the spares in red.

In the same checkout, `make handoff` built the views of both ECO 2 levels
under build/handoff/ (GDS with fill and the partitions merged, LEF,
Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC for `func`
and `shift`), now with the spares. Eleven of its twelve view lines pass,
and the top's `func` SDC reads back with the timer warning of release 1.0
(open item `handoff_sdc`). `signoff run --release` gave SIGNOFF PASS for
`hase_lane_eco2` (29 checks and the record check) and `hase_gbx_eco2`
(30 checks and the record check, the levels check on the partition's
release run among the 30) on the same layouts.

Open at release 1.2, each with its figure in signoff/pending: the three
items of release 1.1 (the line code's known answer, nine mutants that no
port shows, the timer warning on the top's `func` SDC). None is a sign-off
check.

<img src="doc/images/hase_lane_eco2.png" alt="partition after ECO 2" height="260"> <img src="doc/images/hase_gbx_eco2.png" alt="top after ECO 2" height="400">

Every figure below comes from hase_gbx signoff 17 (`make signoff` at commit
`f8513fa` with `--record`), and release 1.1's from hase_gbx signoff 16.
Check counts are the checks passed, the record check not among them: a
recording run writes the figures without comparing them, and a release run
compares them and passes the record check as well. Figures through a memory
rest on its typical-only view and the specification's stated power, and
are estimates.

| Target (specification) | Limit | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Whole sign-off, partition / top | SIGNOFF PASS | 29 / 30 checks | SIGNOFF PASS, 29 / 30 checks |
| Frozen against the previous release's routed layout | unchanged | ports, pins, pin order, outline, placement of kept cells | ports, netlist, clock tree, logic, placement, pins, pin order, outline; spares excepted |
| ECO size, partition: cells added, removed, moved, nets rerouted | goals of the ECO | ECO 1: 240, 106, 0, 456 | ECO 2: 551, 0, 0, 132 (goals 551, 0, 0, 132) |
| ECO size, top: cells added, removed, moved, nets rerouted | goals of the ECO | ECO 1: 141, 79, 0, 284 | ECO 2: 1,764, 0, 0, 353 (goals 1,764, 0, 0, 353) |
| Spares: groups, share of standard-cell area, partition / top | 1% to 3% | none | 19, 2.52% / 63, 2.79% |
| Farthest standard cell from a complete group, partition / top | 25 um | | 24.35 / 24.62 um |
| Setup, partition, all modes and corners | slack >= 0 | +121.3 ps | +121.3 ps (func, SS) |
| Hold, partition | slack >= 0 | +11.9 ps | +11.9 ps (FF) |
| Setup and hold, top | slack >= 0 | +110.9 / +13.1 ps | +110.5 / +13.1 ps |
| Flat timing, top with four partitions | slack >= 0 | +107.8 / +12.4 ps | +107.5 / +12.4 ps |
| Static IR drop, partition, VDD / VSS | 0.4% | 0.208% / 0.243% | 0.209% / 0.243% |
| Static IR drop, top, VDD / VSS | 2.0% | 1.259% / 1.586% | 1.259% / 1.586% |
| Flat static IR drop (at 1.25 x) | 2.4% (3%) | 1.829% (2.286%) | 1.829% (2.286%), VSS at u_lane1 |
| Idle standard-cell power | at most 15% of virus | 3.64% (4.81 mW against 132.0 mW) | 3.64% (4.81 mW against 132.0 mW) |
| Power at virus (TT), partition / block | | 39.32 / 243.1 mW | 39.32 / 243.1 mW |
| Scan shift through every chain | 20 chains whole | pass | pass, lengths unchanged, spare flip-flops on no chain |
| Memory BIST fault classes, final netlists | every class caught in every run | all caught in all 3 runs | all caught in all 3 runs |
| Cells routed, partition / top / in all | | 15,137 / 42,813 / 103,361 | 15,688 / 44,577 / 107,329 |
| SLVT share of cells | at most 32% | 0.59% in all | 0.57% in all |
| Mutants, top / partition | 85% and 70% | 27/30, 19/20 / 30/30, 15/20 | 27/30, 19/20 / 30/30, 15/20 |
| Coverage, lines and branches, top / partition | 90% | 99.3%, 98.2% / 100%, 98.3% | 99.3%, 98.2% / 100%, 98.3% |
| Router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass (both levels) |

Every change from release 1.1 is within a fraction of a picosecond and of
a percent. The top's worst setup path, whose cells and nets are released and
unchanged, lost 0.35 ps, of the size of the extra coupling of a tie wire or
of a neighbour net that the router laid again; the partition's VDD drop reads
0.20886%, against 0.208% recorded to three places for release 1.1; power
rises by the spares' leakage (runs/hase_lane_eco2_01_layout.rst,
runs/hase_gbx_eco2_01_layout.rst).

## Release 1.1

Release 1.1 is commit `6a3f9a9` for the design, flow, constraints and
sign-off settings. The released RTL, testbench and design descriptions of
1.0 stay locked and unchanged, and make still rebuilds the 1.0 databases.
ECO 1 is two patches in eco/, which `make eco-source` applies to a copy
under build/eco1/src, and a scripted stage a level on the released routed
database (`make eco-final LEVEL=...`, flow/eco.mk).

Why: the BIST of release 1.0 wrote 5555... to even rows and AAAA... to odd
rows, then the inverse. Run on the 1.0 final netlists with faults injected
into the memory models, it missed two rows of equal parity joined, a write
of one row that also reaches another, and a cell that cannot rise in its
first run after power-on (runs/hase_gbx_checks_16_mbist_fault_classes.rst,
design review R15).

What changed (Hase-GBX specification, section 8.3):
- Each partition's `lane_bist` runs 14 passes. Each writes every row with
  5555... inverted by one row address bit, true and inverted, alternately
  in ascending and descending order, and reads every row back. A test
  starts only once the line checker has answered, and takes 3,600 host
  cycles (516 before).
- The top's `mbist_ctrl` runs a march of three elements (MATS++) over one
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

In the same checkout, `make handoff` built the views of both ECO levels
under build/handoff/ (GDS with fill and the partitions merged, LEF, Liberty
at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC for `func` and
`shift`). Eleven of its twelve view lines pass, and the top's `func` SDC
reads back with the timer warning of release 1.0 (open item
`handoff_sdc`). `signoff run --release` gave SIGNOFF PASS for
`hase_lane_eco1` (29 checks and the record check) and `hase_gbx_eco1` (30
checks and the record check, the levels check on the ECO'd partition among
the 30) on the same layouts.

Open at release 1.1, each with its figure in signoff/pending:
- The inner code has no known-answer codeword from the line standard itself
  (design review R13).
- Nine mutants of the shipped RTL that no port shows (partition 92, 93, 101,
  105, 108; top 2, 4, 18, 104), each with its reason.
- The top's `func` SDC bounds the AXI reset to five gate inputs, which a
  timer reads back with a warning that other paths through them are cut.

<img src="doc/images/hase_lane_eco1.png" alt="partition after ECO 1" height="260"> <img src="doc/images/hase_gbx_eco1.png" alt="top after ECO 1" height="400">

Every figure below comes from hase_gbx signoff 16 (`make signoff` at commit
`6a3f9a9` with `--record`). Check counts are the checks passed, the record
check not among them. Figures through a memory rest on its typical-only
view and the specification's stated power, and are estimates.

| Target (specification) | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Whole sign-off, partition / top | SIGNOFF PASS | 27 / 28 checks | SIGNOFF PASS, 29 / 30 checks |
| Frozen: ports, pins, pin order, outline, placement of kept cells | unchanged | | unchanged, both levels |
| ECO size, partition: cells added, removed, moved, nets rerouted | 269, 106, 0, 519 | | 240, 106, 0, 456 |
| ECO size, top: cells added, removed, moved, nets rerouted | 160, 79, 0, 337 | | 141, 79, 0, 284 |
| Setup, partition, all modes and corners | slack >= 0 | +133.8 ps | +121.3 ps (func, SS) |
| Hold, partition | slack >= 0 | +11.9 ps | +11.9 ps (FF) |
| Setup and hold, top | slack >= 0 | +111.9 / +13.1 ps | +110.9 / +13.1 ps |
| Flat timing, top with four partitions | slack >= 0 | +109.3 / +12.4 ps | +107.8 / +12.4 ps |
| Static IR drop, partition, VDD / VSS | 0.4% | 0.208% / 0.243% | 0.208% / 0.243% |
| Static IR drop, top, VDD / VSS | 2.0% | 1.259% / 1.585% | 1.259% / 1.586% |
| Flat static IR drop (at 1.25 x) | 2.4% (3%) | 1.828% (2.285%) | 1.829% (2.286%), VSS at u_lane1 |
| Idle standard-cell power | at most 15% of virus | 3.64% | 3.64% (4.81 mW against 132.0 mW) |
| Power at virus (TT), partition / block | | 39.29 / 243.0 mW | 39.32 / 243.1 mW |
| Memory BIST fault classes, final netlists | every class caught in every run | stuck bits only | stuck, joined, aliased, rise, fall: all caught in all 3 runs |
| BIST_DONE after START | | 564 to 570 host cycles | 3,643 to 3,649 host cycles |
| Scan shift through every chain | 20 chains whole | pass | pass, lengths 1,724 / 1,732 / 296 / 290 a partition, 3,607 / 3,608 / 828 / 204 top |
| Cells routed, partition / top / in all | | 15,003 / 42,751 / 102,763 | 15,137 / 42,813 / 103,361 |
| SLVT share of cells | at most 32% | 0.56% in all | 0.59% in all |
| Mutants, top / partition | 85% and 70% | 27/30, 19/20 / 30/30, 14/20 | 27/30, 19/20 / 30/30, 15/20 |
| Coverage, lines and branches, top / partition | 90% | 99.3%, 98.4% / 100%, 99.1% | 99.3%, 98.2% / 100%, 98.3% |
| Router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass (both levels) |

## Release 1.0

Release 1.0 is commit `9bc44a7` for the design, flow, constraints and
sign-off settings, which the later commits leave as they are. They add the
hand-off read-back fix of commit `1c09f4c` and the documents. In a clean
checkout of `9bc44a7` with an empty build/, `make signoff` (hase_gbx
signoff 15, 44.4 minutes) rebuilt both levels to GDS and gave SIGNOFF PASS
in the whole sign-off of both levels, with every own check passing
(runs/hase_gbx_signoff_15_make_signoff.rst). In the same
checkout, brought to commit `4a033c2`, `make handoff` then built every
hand-off view of both levels under build/handoff/: GDS with fill and the
partitions merged, LEF abstract, Liberty at SS, TT and FF, the final
netlist, SPEF at SS, TT and FF, and SDC for `func` and `shift`. Eleven of
its twelve view lines pass, and the top's `func` SDC reads back with one
timer warning (open item `handoff_sdc`). `signoff run --release` gave
SIGNOFF PASS for `hase_lane` (27 checks and the record check, at `9bc44a7`)
and for `hase_gbx` (28 checks and the record check, at `4a033c2`) on the
same layouts.
The integration notes (doc/integration.rst) describe placement, pins,
clocks, supply, scan, memory BIST and the views for the chip team.

Open at release, each with its figure in signoff/pending:
- The inner code has no known-answer codeword from the line standard itself
  (design review R13).
- Ten mutants that no port shows (partition 91, 92, 99, 103, 106, 109; top 3,
  4, 18, 104), each with its reason. Both levels' mutant checks pass (top 90% and
  partition 100% of all mutants, 95% and 70% of the control mutants).
- The top's `func` SDC bounds the AXI reset to five gate inputs, which a
  timer reads back with a warning that other paths through them are cut.

## Targets and results

The table below is that of release 1.0; releases 1.1 and 1.2 have theirs
in their sections. Every figure below comes from hase_gbx signoff 15 (`make
signoff` at commit `9bc44a7`, with `--record` into runs/signoff.csv), unless
a run is named. Check counts are the checks passed, the record check, which
a recording run does not compare, not among them.
Every figure through a memory rests on its typical-only view and the
specification's stated power, and is an estimate.

| Target (specification) | Limit | Measured |
|---|---|---|
| Host words per 363-cycle frame, each lane | 340 | 340 (testbench `workload`) |
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks |
| Setup, partition, all modes and corners | slack >= 0 | +133.8 ps (func, SS) |
| Hold, partition, all modes and corners | slack >= 0 | +11.9 ps (FF) |
| Setup and hold, top, all modes and corners | slack >= 0 | +111.9 ps setup (SS), +13.1 ps hold (FF) |
| Flat timing, top with four partitions, both modes | slack >= 0 | +109.3 ps setup (SS), +12.4 ps hold (FF) |
| Static IR drop, partition share | 0.4% | VDD 0.208%, VSS 0.243% |
| Static IR drop, top share, with partition power | 2.0% | VDD 1.259%, VSS 1.585% |
| Flat static IR drop at virus power (at 1.25 x) | 2.4% (3%) | 1.828% (2.285%), VSS at u_lane1 |
| Idle standard-cell power | at most 15% of virus | 3.64% (4.80 mW against 131.9 mW) |
| Virus: shifter outputs per host cycle | 0.98 to 1.02 | 0.9987 to 1.0002 |
| Virus: parity outputs per host cycle | 0.78 to 0.82 | 0.7988 to 0.8002 |
| Virus: staging XOR cells per host cycle | at least 0.59 | 0.616 each lane (random data 0.50) |
| Virus: encoder XOR cells per host cycle | at least 0.64 | 0.6665 to 0.6668 (random data 0.50) |
| Power at virus (TT) | | partition 39.29 mW, block 243.0 mW |
| Cells, partition / top / in all (plan corrected) | about 13,300 / 35,000 / 88,000 placed | 13,232 / 35,657 / 88,585 placed, 15,003 / 42,751 / 102,763 routed |
| SLVT share of cells | at most 32% | 0.02% partition, 1.33% top, 0.56% in all |
| Channels between partitions | at most 10 um | 8.17 um |
| Scan shift through every chain, final netlists | 20 chains whole | 20 chains pass |
| Memory BIST of all 40 register files, final netlists | pass | pass, stuck bits caught (hase_gbx checks 13) |
| Router markers, DRC, LVS | none | 0, pass, pass (both levels) |
| Mutants, top / partition | 85% and 70% | 27/30, 19/20 / 30/30, 14/20 |
| Coverage, lines and branches, top / partition | 90% | 99.3%, 98.4% / 100%, 99.1% |
| Die area, partition / top (goal) | 7,654 / 50,770 um2 | 7,653.4 / 50,769.5 um2 |

The drop maps of both levels and of the flat sum are drawn by `make ir-maps`
(doc/images, red at each level's share). Those named `*_before` come from
the derived virus on the layouts of record (hase_gbx signoff 14), when the
top's VSS drop was 2.312%, the partition's 0.390% and the flat sum 2.703%.
Three changes cleared the hot spots with timing kept: free sites beside every
clock cell, bump pads landing on every M9 strap of their net under them, and
the top's M7 straps at half the pitch (specification, section 15).

<img src="doc/images/flat_ir_vss_before.png" alt="flat VSS drop before" height="300"> <img src="doc/images/flat_ir_vss.png" alt="flat VSS drop after" height="300">

## What is closed and what is open

Closed:
- Specification, interface and review table (doc/), with R1 to R14 and the
  later closure items, their tests and results; integration notes.
- Python reference model with known-answer vectors, and the virus payload
  derived through it (model/, tests/cases/); a SystemVerilog model in the
  testbench that matches them.
- Full-size RTL of both levels with all 40 memories, frozen at `48eda5a`.
- Self-checking top-level testbench with 12 runs, all passing at both levels
  on the RTL and on the final netlists. Its host-reset run meets the status
  handshake at every phase.
- Constraints by mode (`func`, `shift`) for both levels.
- Layout of both levels to GDS with an ECO stage after detailed routing, the
  partition's abstract and timing views (one corner a session), the top's
  merged GDS, and the bump and partition feed points generated from the
  grid.
- `make signoff` from a clean checkout: SIGNOFF PASS at both levels, every
  own check passing.
- ECO 1 (release 1.1): the BIST change as patches in eco/, its plan and the
  review of the plan (design review R15 to R23), the scripted ECO stages on
  the released databases of both levels, their sign-off configurations with
  [frozen] checks and goals, and `make signoff` and `make handoff` on the
  ECO layouts.
- ECO 2 (release 1.2): spare groups in both levels, their plan in the
  specification (section 13.4) and the review of the plan (design review
  R24 to R34), the scripted spare stages on ECO 1's databases, their
  sign-off configurations with [frozen] checks and goals, the spare check
  with two bad layouts, and `make signoff` and `make handoff` on the ECO 2
  layouts.
- Memory BIST fault classes on the final netlists, with fault injection in
  the memory models: stuck bits, joined and aliased rows, cells that cannot
  rise or fall, each judged in every BIST run.
- The partition's feed points compared with its pins, the top's straps and
  the grid stage's file, with a moved point as bad case.
- The project's own checks, each with a bad input that it rejects: flat
  timing, flat IR, idle power and virus activity, scan shift through every
  chain, four-state power-on on the RTL and on the final netlists, cell
  counts with SLVT share and channels, floorplan, scan and bump targets,
  memory BIST on the final netlists, the spares against their plan, and the
  hand-off views.

Open: the three items of the release 1.1 section, which release 1.2 keeps.

Known weaknesses of the checks, each measured or reasoned, none hiding a
failure that is known:
- Flat timing extracts with one set of RC rules for both corners and
  without crosstalk, and the top's constraints take each chip port's
  reference register from all registers, which in the flat run include the
  partitions'.
- The power and activity runs simulate without delays, so glitches are
  missing from every payload, and nets that stay unknown over a whole
  window count as still. The virus's XOR targets are set from the final
  netlist, so a new synthesis needs `python3 model/virus.py` again.
- Sign-off draws a partition's current on the centre line of the instance,
  and the flat IR check adds one top value per partition.
- Sign-off's drop check run alone (`--only ir`) counts the partitions at
  zero power; only a whole run counts them.
- The memory BIST does not target coupling between cells of different rows,
  read or write disturb, retention or the write mask, and the memory models
  inject none of these. The bench and the sign-off simulate without delays,
  so a memory's write-to-read timing is not exercised (design review R19).
- The partition's start after a host reset that stopped its line checker
  in mid-read is simulated at the nominal clocks only (design review R16).
- The ECO keeps every next-state cone that random simulation finds equal to
  the released one. Sign-off's equivalence checks prove the result, so a
  wrong choice would fail there rather than pass unseen (design review R21).
- The VSS straps of the top overlap the east end of each partition's VSS
  pins by 0.082 um and are joined there by small vias that carry no feed
  point, so the partition's own drop is slightly pessimistic
  (runs/hase_gbx_checks_17_partition_feed_points.rst).
- The top's floorplan, bump and feed-point bad cases need the partition's
  views, so they run in `make signoff`, not in CI.
- The spare plan's delays are estimates from the kit's Liberty tables and an
  Elmore wire, not a timed change. By them a swap at the farthest group
  meets setup on both levels' worst paths with a straight wire, but not in
  the partition with a 1.5 times detour (25.1 ps short), and an added gate
  at 25 um does not on either level (31.6 and 7.2 ps short); such a fix must
  take a nearer group (design review R26).
- A spare flip-flop can lie up to 29.5 um (partition) and 43.8 um (top) from
  the nearest clock driver, and its clock wire is not planned (R28).
- The spare check judges each tie net's cells and fanout, not its routed
  topology (R33), and no test pattern generation has been run, so the spare
  flip-flops outside the chains are not shown to cost no coverage.
- The scan checks take spare flip-flops by their name prefix; a register of
  the design named with that prefix would be excused from the chains too.

## Building and testing

The test command is `make ci` (what `.ci/run` calls, 26 steps; a clean clone
at commit `9935e15` with an empty HOME gave 26 passed, 0 failed in 15.0
minutes). It runs the model tests, the lock and design checks of the
released sources, applies the ECO patches to a copy of them, checks the lock
and the design description of the ECO 2 configurations, runs the shipped
bench at both levels,
then the mutants and the coverage of both levels on the shipped ECO 1 RTL,
the four-state power-on simulation with its bad case, the partition flow
through placement with its floorplan and scan check, its scan shift
simulation (each with a bad case that must be rejected), equivalence of the
placed partition netlist with the RTL, the bad cases of the flat IR and
power checks, and the early sign-off of both levels. It closes with a line
`ci: N passed, M failed`. The checks that need both levels routed, the
spare check and the four-state run on the final netlists among them, run in
`make signoff`, outside CI; their results are in runs/. Commit `526d857`, which also ran the released bench
at both levels, took 21.1 minutes.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | release 1.0 to GDS, ECO 1 and ECO 2 on both levels, the whole sign-off of both ECO 2 configurations, then every own check and the spare check; summary in build/signoff_all |
| `make signoff-eco1` | release 1.1: ECO 1 on both levels and the whole sign-off of both ECO 1 configurations |
| `make handoff` | hand-off views of both ECO 2 levels under build/handoff/, read back and judged (`HANDOFF_BUILD=build/eco1` for release 1.1, `build` for 1.0; `make handoff-bad`) |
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
| `make four-state-final` | the same on the ECO 2 final netlists, spares included, and its bad netlist |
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
| `signoff run signoff/LEVEL_eco2.toml` | the whole sign-off of a level after ECO 2 (partition first); `LEVEL_eco1.toml` is release 1.1's, `LEVEL.toml` release 1.0's |

Required tools: the machine's `signoff` command is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence use the tools listed in tools/README.rst, with
their versions. The ASAP7 kit and the flow's platform files are read in
place from `$FLOW_HOME/platforms/asap7`, and Python 3 with pytest and NumPy
runs the model tests. Outputs go to build/, which is not kept in the
repository.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of release 1.0: package, wrappers (rtl/lib), partition (rtl/lane), top (rtl/top) |
| eco/ | ECO patches against the released sources, and the make file that applies them |
| tb/ | testbench, reference model package, own models of the register files |
| model/, tests/ | Python reference model, its tests and vectors |
| constraints/ | SDC for each level and mode |
| flow/ | layout stage scripts and per-level settings |
| tools/ | tool commands, synthesis script, equivalence job |
| checks/ | floorplan, scan, cell count, flat timing, flat IR, power, memory BIST and spare checks |
| signoff/ | sign-off settings, locked limits, pending items |
| scripts/ | CI steps, `make signoff`, run-table rows from stage reports |
| runs/ | run table (worst setup and FF hold slack a stage) and run records |
| doc/ | specification, interface, review, integration notes, pictures |
