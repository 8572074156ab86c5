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

The block is signed off. One run of `make signoff` from a clean checkout
with an empty build/ (hase_gbx signoff 15, commit `9bc44a7`, 44.4 minutes)
rebuilt both levels to GDS, gave SIGNOFF PASS in the whole sign-off of the
partition `hase_lane` and of the top `hase_gbx`, and every one of the
project's own checks passed on those layouts, the power virus included.
The RTL is frozen at commit `48eda5a`. Three items stay open, none of them a
sign-off check (below and in signoff/pending).

## Release 1.0

Release 1.0 is commit `9bc44a7` for the design, flow, constraints and
sign-off settings, which the later commits leave as they are. They add the
hand-off read-back fix of commit `1c09f4c` and the documents. In a clean
checkout of `9bc44a7` with an empty build/, `make signoff` passed as
described above (runs/hase_gbx_signoff_15_make_signoff.rst). In the same
checkout, brought to commit `4a033c2`, `make handoff` then built every
hand-off view of both levels under build/handoff/: GDS with fill and the
partitions merged, LEF abstract, Liberty at SS, TT and FF, the final
netlist, SPEF at SS, TT and FF, and SDC for `func` and `shift`. Eleven of
its twelve view lines pass, and the top's `func` SDC reads back with one
timer warning (open item `handoff_sdc`). `signoff run --release` gave
SIGNOFF PASS for `hase_lane` (28 checks, at `9bc44a7`) and for `hase_gbx`
(29 checks, at `4a033c2`) on the same layouts.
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

Every figure below comes from hase_gbx signoff 15 (`make signoff` at commit
`9bc44a7`, with `--record` into runs/signoff.csv), unless a run is named.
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
- The project's own checks, each with a bad input that it rejects: flat
  timing, flat IR, idle power and virus activity, scan shift through every
  chain, four-state power-on, cell counts with SLVT share and channels,
  floorplan, scan and bump targets, memory BIST on the final netlists, and
  the hand-off views.

Open: the three items of the release section.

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
- The memory BIST writes one word to every even row and its inverse to every
  odd row, so an address fault that joins two rows of equal parity passes.
- The partition's feed points are generated from the top's grid but, unlike
  the bump points, not compared with it by a check.

## Building and testing

The test command is `make ci` (what `.ci/run` calls, 21 steps; a clean clone
at commit `d020172` gave 21 passed, 0 failed in 11.9 minutes). It runs the
model tests, the testbench at both levels, the mutants of both levels and
the coverage of both levels through sign-off, the four-state power-on
simulation with its bad case, the partition flow through placement with its
floorplan and scan check, its scan shift simulation (each with a bad case
that must be rejected), equivalence of the placed partition netlist with the
RTL, the bad cases of the flat IR and power checks, and the early sign-off
of both levels. It closes with a line `ci: N passed, M failed`. The checks
that need both levels routed run in `make signoff`, outside CI; their
results are in runs/.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | both levels to GDS, their whole sign-off, then every own check; summary in build/signoff_all |
| `make handoff` | hand-off views of both levels under build/handoff/, read back and judged (`make handoff-bad`) |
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
| `make counts` | cell counts, SLVT share, channels |
| `make flat-timing` | flat timing of the top with its partitions, both modes, SS and FF |
| `make flat-ir` | flat static drop from both levels' sign-off maps |
| `make power-activity` | idle and virus power and switching on the final netlists |
| `make mbist-final` | memory BIST of all 40 register files on the final netlists (`-bad` with stuck bits) |
| `make ir-maps` | pictures of each level's and the flat drop maps |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level (partition first) |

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
| rtl/ | SystemVerilog: package, wrappers (rtl/lib), partition (rtl/lane), top (rtl/top) |
| tb/ | testbench, reference model package, own models of the register files |
| model/, tests/ | Python reference model, its tests and vectors |
| constraints/ | SDC for each level and mode |
| flow/ | layout stage scripts and per-level settings |
| tools/ | tool commands, synthesis script, equivalence job |
| checks/ | floorplan, scan, cell count, flat timing, flat IR, power and memory BIST checks |
| signoff/ | sign-off settings, locked limits, pending items |
| scripts/ | CI steps, `make signoff`, run-table rows from stage reports |
| runs/ | run table (worst setup and FF hold slack a stage) and run records |
| doc/ | specification, interface, review, integration notes, pictures |
