# Hase-GBX

Hase-GBX is the host-to-line inner-FEC encoder and rate-matching gearbox for
the four 200G lanes of one 800G retimer port, in ASAP7. It locks each
212.5 Gb/s host lane to its alignment markers, removes up to 64 words of skew,
interleaves each lane, adds a (128,120) extended-Hamming code and a 64-bit pad
per 544 codewords, and sends four 226.875 Gb/s line lanes of 192-bit words on
a 1.18 GHz line clock. The top level `hase_gbx` places four copies of the
hardened lane partition `hase_lane` and 12 deskew memories; each partition
holds 7 more memories.

<img src="doc/images/hase_gbx_eco3.png" alt="top of release 1.3, the nets of ECO 3 framed" height="250">

The block is signed off at release 1.3, which is release 1.2 with ECO 3, a
metal-only change at the top that makes the AXI ready and valid outputs
carry the synchronized AXI reset in place of the reset pin. Release 1.2 added
spare cells to both levels (ECO 2), and release 1.1 a stronger memory BIST
(ECO 1). One run of `make signoff` from a clean checkout with an empty build/
(hase_gbx signoff 18, commit `9734d57`) rebuilt release 1.0 to GDS, applied
ECO 1 and ECO 2 to the partition `hase_lane` and the top `hase_gbx` and
ECO 3 to the top, gave SIGNOFF PASS in the whole sign-off of the partition's
ECO 2 configuration and the top's ECO 3 configuration, and every one of the
project's own checks passed on those layouts. `make handoff` passed all
twelve view lines. Two items stay open, neither of them a sign-off check
(below and in signoff/pending).

The history of releases 1.0 to 1.3, with what each release changed and why,
its sign-off and hand-off runs and its own table of figures, is in the
[Hase-GBX release notes](doc/release_notes.rst). Placement, pins, clocks,
supply, scan, memory BIST, the AXI reset and the views for the chip team are
described in the [Hase-GBX integration notes](doc/integration.rst).

## Targets and results

Every figure below comes from hase_gbx signoff 18 (`make signoff` at commit
`9734d57` with `--record`, runs/hase_gbx_signoff_18_eco3_make_signoff.rst).
The partition is release 1.2's. Mutants and coverage are those of the
shipped RTL, ECO 3's at the top and ECO 1's in the partition. Check counts
are the checks passed, the record check not among them. Figures through a
memory rest on its typical-only view and the specification's stated power,
and are estimates.

| Target (specification) | Limit | Release 1.3 |
|---|---|---|
| Host words per 363-cycle frame, each lane | 340 | 340 |
| Whole sign-off, partition / top | SIGNOFF PASS | SIGNOFF PASS, 29 / 30 checks |
| Top frozen against release 1.2's routed layout | metal-only | ports, netlist, clock tree, logic, placement, base layers, pins, pin order, outline; the moved pin and the five outputs it feeds excepted; V0 and V7 to M9 held |
| Mask layers changed, top (own check) | V1, M2 to M7 only | V1, M2, V2, M3, V3, M4; M1 mask unchanged |
| ECO 3 size, top: cells added, removed, moved, resized, nets rerouted | goals 0, 0, 0, 0, 4 | 0, 0, 0, 0, 2 |
| AXI handshake from the synchronizer, setup SS / hold FF | slack >= 0 | +406.1 / +63.5 ps worst of the five outputs |
| AXI outputs' fall after `rst_axi_n`, clear arcs on, SS / FF | without a clock | at most 393.9 / 185.9 ps |
| Hand-off views read back | 12 lines | 12 pass, top `func` SDC without a warning |
| Spares: groups, share of standard-cell area, partition / top | 1% to 3% | 19, 2.52% / 63, 2.79%, none used |
| Farthest standard cell from a complete group, partition / top | 25 um | 24.35 / 24.62 um |
| Setup, partition, all modes and corners | slack >= 0 | +121.3 ps (func, SS) |
| Hold, partition | slack >= 0 | +11.9 ps (FF) |
| Setup and hold, top | slack >= 0 | +110.5 / +13.1 ps |
| Flat timing, top with four partitions | slack >= 0 | +107.5 / +12.4 ps |
| Static IR drop, partition, VDD / VSS | 0.4% | 0.209% / 0.243% |
| Static IR drop, top, VDD / VSS | 2.0% | 1.259% / 1.586% |
| Flat static IR drop (at 1.25 x) | 2.4% (3%) | 1.829% (2.286%), VSS at u_lane1 |
| Idle standard-cell power | at most 15% of virus | 3.64% (4.81 mW against 132.0 mW) |
| Power at virus (TT), partition / block | | 39.32 / 243.1 mW |
| Scan shift through every chain | 20 chains whole | pass, lengths 1,724 / 1,732 / 296 / 290 a partition, 3,607 / 3,608 / 828 / 204 top, spare flip-flops on no chain |
| Memory BIST fault classes, final netlists | every class caught in every run | stuck, joined, aliased, rise, fall: all caught in all 3 runs |
| Cells routed, partition / top / in all | | 15,688 / 44,577 / 107,329 |
| SLVT share of cells | at most 32% | 0.57% in all |
| Mutants, top / partition | 85% and 70% | 27/30, 19/20 / 30/30, 15/20 |
| Coverage, lines and branches, top / partition | 90% | 99.3%, 98.2% / 100%, 98.3% |
| Router markers, DRC, LVS | none | 0, pass, pass (both levels) |
| Die area, partition / top (goal) | 7,654 / 50,770 um2 | 7,653.4 / 50,769.5 um2 |

Against release 1.2 only the AXI handshake rows differ: the five outputs
keep 406 to 445 ps of setup slack from the synchronizer (447 to 500 ps
before, over all their paths), and the valids fall up to 217 ps later at the
assertion. The top's worst slack, drop and power are the same to the digits
shown. The release notes compare each release with the one before it and
give release 1.0's virus activity and channels, which the later tables do
not repeat.

## What is closed and what is open

Closed, each release with what it changed, why, and its sign-off and
hand-off runs in the [Hase-GBX release notes](doc/release_notes.rst):
- Specification, interface and review table (doc/), with R1 to R14 and the
  later closure items, their tests and results; integration notes.
- Python reference model with known-answer vectors and the virus payload
  (model/, tests/cases/), matched by a SystemVerilog model in the testbench.
- Full-size RTL of both levels with all 40 memories, frozen at `48eda5a`,
  and constraints by mode (`func`, `shift`) for both levels.
- Self-checking top-level testbench with 12 runs, all passing at both levels
  on the RTL and on the final netlists.
- Release 1.0, both levels laid out to GDS with their views and signed off
  by `make signoff` (the release notes, section 4 Release 1.0).
- Release 1.1, ECO 1, the stronger memory BIST with its fault classes judged
  on the final netlists (the release notes, section 3 Release 1.1).
- Release 1.2, ECO 2, spare groups in both levels and their check (the
  release notes, section 2 Release 1.2).
- Release 1.3, ECO 3, the AXI handshake at reset by a metal-only change at
  the top (the release notes, section 1 Release 1.3).
- The project's own checks, each with a bad input that it rejects: flat
  timing, flat IR, idle power and virus activity, scan shift, four-state
  power-on, cell counts, floorplan, scan and bump targets, memory BIST, the
  partition's feed points, the spares, the AXI reset bench, the mask layers
  of a metal-only change, and the hand-off views.

Release 1.3 keeps two open items of release 1.2, each with its figure in
signoff/pending and neither of them a sign-off check:
- The inner code has no known-answer codeword from the line standard itself
  (design review R13).
- Nine mutants of the shipped RTL that no port shows (partition 92, 93, 101,
  105, 108; top 2, 4, 18, 104), each with its reason.

The third, the timer warning on the top's `func` constraints
(`handoff_sdc`), is closed by ECO 3.

The checks have known weaknesses, each measured or reasoned and none hiding
a failure that is known. They are listed in the
[Hase-GBX integration notes](doc/integration.rst), section 11 Known
limitations.

## Building and testing

The test command is `make ci` (what `.ci/run` calls, 28 steps; a clean clone
at commit `971198a` with no HOME gave 28 passed, 0 failed in 15.6
minutes, run alone). It runs the model tests, the lock and design checks of the
released sources, applies the ECO patches to a copy of them, checks the lock
and the design description of the ECO 2 configurations, runs the bench of
release 1.1 at both levels and the shipped bench of the ECO 3 top,
then the mutants and the coverage of both levels on the shipped RTL (the
top's of ECO 3, the partition's of ECO 1),
the four-state power-on simulation with its bad case, the partition flow
through placement with its floorplan and scan check, its scan shift
simulation (each with a bad case that must be rejected), equivalence of the
placed partition netlist with the RTL, the bad cases of the flat IR and
power checks, and the early sign-off of both levels. It closes with a line
`ci: N passed, M failed`. The checks that need both levels routed, the
spare check and the four-state run on the final netlists among them, run in
`make signoff`, outside CI; their results are in runs/. Commit `526d857`,
which also ran the released bench at both levels, took 21.1 minutes.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | release 1.0 to GDS, ECO 1 and ECO 2 on both levels, ECO 3 on the top, the whole sign-off of the partition's ECO 2 and the top's ECO 3 configuration, then every own check; summary in build/signoff_all |
| `make signoff-eco1`, `make signoff-eco2` | release 1.1 or 1.2: its ECOs on both levels and the whole sign-off of both of its configurations |
| `make handoff` | hand-off views of release 1.3 (the partition of ECO 2, the top of ECO 3) under build/handoff/, read back and judged (`HANDOFF_BUILD=build/eco2` for release 1.2, `build/eco1` for 1.1, `build` for 1.0; `make handoff-bad`) |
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
| `make four-state-final` | the same on the final netlists of release 1.3, spares included, and its bad netlist |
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
| `signoff run signoff/hase_gbx_eco3.toml` | the whole sign-off of the top of release 1.3, after `signoff/hase_lane_eco2.toml`; `LEVEL_eco2.toml` is release 1.2's, `LEVEL_eco1.toml` 1.1's, `LEVEL.toml` 1.0's |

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
| eco/ | ECO patches against the released sources, the make file that applies them, and the ECO 3 bench targets |
| tb/ | testbench, reference model package, own models of the register files |
| model/, tests/ | Python reference model, its tests and vectors |
| constraints/ | SDC for each level and mode |
| flow/ | layout stage scripts and per-level settings |
| tools/ | tool commands, synthesis script, equivalence job |
| checks/ | floorplan, scan, cell count, flat timing, flat IR, power, memory BIST and spare checks |
| signoff/ | sign-off settings, locked limits, pending items |
| scripts/ | CI steps, `make signoff`, run-table rows from stage reports |
| runs/ | run table (worst setup and FF hold slack a stage) and run records |
| doc/ | specification, interface, review, integration notes, release notes, pictures |
