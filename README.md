# Hase-GBX

Hase-GBX is the host-to-line inner-FEC encoder and rate-matching gearbox for
the four 200G lanes of one 800G retimer port, in ASAP7. It locks each
212.5 Gb/s host lane to its alignment markers, removes up to 64 words of skew,
interleaves each lane, adds a (128,120) extended-Hamming code and a 64-bit pad
per 544 codewords, and sends four 226.875 Gb/s line lanes of 192-bit words on
a 1.18 GHz line clock. The top level `hase_gbx` places four copies of the
hardened lane partition `hase_lane` and 12 deskew memories; each partition
holds 7 more memories.

<img src="doc/images/hase_gbx_routed.png" alt="routed top level" height="400">

The partition `hase_lane` is signed off: its whole sign-off run gives
SIGNOFF PASS (runs/hase_lane_signoff_09_pass.rst). The top level, and so the
design, is **not signed off**: its whole run gives SIGNOFF OPEN, with 28
checks passing and one open, the VSS drop of 2.40% against the top's 2.0%
share once the partitions' power is counted
(runs/hase_gbx_signoff_09_open.rst).

## Targets and results

The figures come from the runs named beside them, on the commits that the
run records give: the partition's whole sign-off run with `--record` at
commit `4351c32` and the top's at commit `5cffecc` (runs/signoff.csv, on the
top layout rebuilt at `9cb0108`), and the top's first whole run on its
earlier layout (runs/hase_gbx_layout_07_supply_mesh.rst, commit `9207d88`). Every
figure through a memory rests on its typical-only view and is an estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Host words per 363-cycle frame, each lane | 340 | 340 | testbench `workload` |
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | hase_lane_signoff_09, 4351c32 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, ir open | hase_gbx_signoff_09, 5cffecc |
| Setup, partition, all modes and corners | slack >= 0 | +274.8 ps (func, SS) | partition whole run |
| Hold, partition, all modes and corners | slack >= 0 | +11.1 ps (func, FF) | partition whole run |
| Setup and hold, top, all modes and corners | slack >= 0 | +122.7 ps setup (SS), +9.2 ps hold (FF) | top whole run, 5cffecc |
| Setup, top, before the constraint fix | slack >= 0 | -268.8 ps on an unbounded crossing | top whole run, 9207d88 |
| Static IR drop, partition share | 0.4% | 0.368% | partition whole run |
| Static IR drop, top share (without partition power) | 2.0% | VDD 1.29%, VSS 1.95% | top whole run |
| Static IR drop, top share (with partition power) | 2.0% | VSS 2.40% (open), VDD passes | top whole run, 5cffecc |
| Flat static IR drop at 1.25 x virus power | 3% | not run (open) | |
| Idle standard-cell power | at most 15% of virus | not run (open) | |
| Power, workload (TT) | | partition 30.4 mW, block 207.9 mW | whole runs |
| Partition size (plan corrected) | about 13,300 placed | 13,304 placed, 15,081 routed | hase_lane_layout_06 |
| Top's own size (plan corrected) | about 35,000 placed | 35,520 placed, 42,941 routed | hase_gbx_layout_08 |
| SLVT share of cells | at most 32% | 0.03% partition, 2.26% top, 0.96% in all (routed) | `make counts` |
| Channels between partitions | at most 10 um | 8.17 um | `make counts` |
| Cells in all, routed (top + 4 partitions) | about 96,000 | 102,625 | `make counts` |
| Scan shift through every chain, final netlists | 20 chains whole | 20 chains pass | `make scan-shift` |
| Partition starting utilization | 52% | 52.0% at floorplan, 61.5% routed | hase_lane_layout_08 |
| Router markers, DRC, LVS | none | 0, pass, pass (both levels) | whole runs |
| Mutants, top / partition | 85% and 70% | 26/30, 19/20 / 30/30, 14/20 | `--only mutants` |
| Coverage, lines and branches, top / partition | 90% | 99.3%, 98.4% / 100%, 99.1% | `--only coverage` |

## What is closed and what is open

Closed:
- Specification (doc/specification.rst), interface (doc/interface.rst) and
  review table (doc/design_review.rst), with R1 to R14 and their tests.
- Python reference model with known-answer vectors (model/, tests/cases/), and
  a SystemVerilog model in the testbench that matches them.
- Full-size RTL of both levels with all 40 memories, STAGE_DEPTH set to 6
  from the placed cell counts.
- Self-checking top-level testbench with 12 runs, all passing at both levels.
- Constraints by mode (`func`, `shift`) for both levels.
- Synthesis and layout through clock tree, routing, fill and GDS for both
  levels, the partition's abstract and timing views, and the top's merged GDS.
- Equivalence of the synthesized and the placed partition netlists with the
  RTL; the scan shift simulation of every chain, the four-state power-on
  simulation, and the cell count, SLVT and channel check, each with a bad
  input that it rejects.

- The partition's whole sign-off: SIGNOFF PASS.

Open (signoff/pending lists each with its figure):
- The top's VSS drop with the partitions' power (2.40% against 2.0%), which
  needs a change of the bump plan.
- Flat timing across the hierarchy, idle power, flat IR and the virus's
  switching activity on the final netlists (scripts not yet written).
- Coverage in CI, and the RTL freeze.
- The known-answer codeword from the line standard itself, and the weaknesses
  listed in signoff/pending (elastic-buffer overflow mark, stale STATUS during
  a host reset).

## Building and testing

The test command is `make ci` (what `.ci/run` calls, about 10 minutes). It
runs the model tests, the testbench at both levels and the top's mutants
through sign-off, the partition flow through placement with its floorplan
and scan check, its scan shift simulation (each with a bad case that must be
rejected), equivalence of the placed partition netlist with the RTL, and the
early sign-off of both levels. The flow stops on an unconstrained endpoint
(global placement) and an unconnected supply (grid stage); the early run
fails on a constraint that matches nothing, and the detailed placement's
check on an illegal macro. It closes with a line `ci: N passed, M failed`.

Other targets:

| Command | Result |
|---|---|
| `make synth LEVEL=hase_lane` | build/hase_lane/synth/1_synth.v |
| `make place_detail LEVEL=hase_lane` | floorplan, grid, scan, placement under build/hase_lane/results |
| `make abstract LEVEL=hase_lane` | partition LEF and timing views |
| `make place_detail LEVEL=hase_gbx` | the top, with the partition views |
| `make equiv LEVEL=...` | equivalence of the synthesized netlist with the RTL |
| `make early LEVEL=...` | early sign-off of constraints and taps |
| `make bench` | the testbench through sign-off |
| `make check-floorplan LEVEL=...` | floorplan and scan targets |
| `make final LEVEL=...` | clock tree, routing, fill, GDS |
| `make scan-shift LEVEL=...` | shift through every chain |
| `make four-state` | four-state power-on simulation and its bad case |
| `make counts` | cell counts, SLVT share, channels |

Required tools: the machine's `signoff` command is the project's sign-off, and
only its SIGNOFF PASS counts as signed off. Synthesis, place and route,
simulation and equivalence use the tools listed in tools/README.rst, with
their versions. The ASAP7 kit and the flow's platform files are read in
place from `$FLOW_HOME/platforms/asap7`, and Python 3 with pytest runs the
model tests. Outputs go to build/, which is not kept in the repository.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: package, wrappers (rtl/lib), partition (rtl/lane), top (rtl/top) |
| tb/ | testbench, reference model package, own models of the register files |
| model/, tests/ | Python reference model, its tests and vectors |
| constraints/ | SDC for each level and mode |
| flow/ | layout stage scripts and per-level settings |
| tools/ | tool commands, synthesis script, equivalence job |
| checks/ | floorplan and scan target check |
| signoff/ | sign-off settings, locked limits, pending items |
| runs/ | run table and run records |
| doc/ | specification, interface, review, pictures |
