# Hase-GBX

Hase-GBX is the host-to-line inner-FEC encoder and rate-matching gearbox for
the four 200G lanes of one 800G retimer port, in ASAP7. It locks each
212.5 Gb/s host lane to its alignment markers, removes up to 64 words of skew,
interleaves each lane, adds a (128,120) extended-Hamming code and a 64-bit pad
per 544 codewords, and sends four 226.875 Gb/s line lanes of 192-bit words on
a 1.18 GHz line clock. The top level `hase_gbx` places four copies of the
hardened lane partition `hase_lane` and 12 deskew memories; each partition
holds 7 more memories.

<img src="doc/images/hase_gbx_placed.png" alt="placed top level" height="400">

The design is **not signed off**. The RTL, the testbench and both levels up
to detailed placement are in place; clock trees, routing, GDS and the whole
sign-off run are open.

## Targets and results

The figures below come from commit `043ba91` (placement) and `c63011d`
(testbench), each from the run named beside it. Timing is at SS with ideal
clocks at placement, so it is an estimate until the clock trees and routing
exist, and every figure through a memory rests on its typical-only view.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Host words per 363-cycle frame, each lane | 340 | 340 | testbench `workload` |
| clk_line 1,181.6 MHz (0.8462 ns), partition | slack >= 0 | +299.1 ps (placed, ideal clocks) | runs/hase_lane_layout_05 |
| clk_host 1,106.8 MHz (0.9035 ns), partition | slack >= 0 | +261.8 ps (placed, ideal clocks) | runs/hase_lane_layout_05 |
| clk_line, top | slack >= 0 | +178.4 ps (placed, ideal clocks) | runs/hase_gbx_layout_05 |
| clk_host, top | slack >= 0 | +171.0 ps (placed, ideal clocks) | runs/hase_gbx_layout_05 |
| clk_axi (1.6924 ns), top | slack >= 0 | +436.1 ps (placed, ideal clocks) | runs/hase_gbx_layout_05 |
| Partition size (planned, corrected) | about 20,000 placed cells | 13,260 placed at STAGE_DEPTH 6 | runs/hase_lane_layout_05 |
| Top's own size (planned, corrected) | about 16,000 placed cells | 35,624 placed | runs/hase_gbx_layout_05 |
| Partition starting utilization | 52% | 52.0% at floorplan, 59% placed | runs/hase_lane_layout_05 |
| Channels between partitions | at most 10 um | 8.06 um | runs/hase_gbx_layout_05 |
| SLVT share of cells | at most 32% | 0.1% partition, 0.4% top (synthesized) | synthesis reports |
| Static IR drop at 1.25 x virus power | 3% per rail | not run | open |
| Idle standard-cell power | at most 15% of virus | not run | open |
| Setup and hold with parasitics, OCV, both corners | slack >= 0 | not run | open |

Both placed levels pass the floorplan and scan check
(`make check-floorplan LEVEL=...`).

## What is closed and what is open

Closed:
- Specification (doc/specification.rst), interface (doc/interface.rst) and
  review table (doc/design_review.rst).
- Python reference model with known-answer vectors (model/, tests/cases/), and
  a SystemVerilog model in the testbench that matches them.
- Full-size RTL of both levels, with all 40 memories.
- Self-checking top-level testbench with 12 runs, all passing.
- Constraints by mode (`func`, `shift`) for both levels.
- Synthesis, and layout through floorplan, power grid, scan insertion, global
  and detailed placement, for both levels; partition abstract and timing views.
- Equivalence of the synthesized and the placed partition netlists with the
  RTL.
- STAGE_DEPTH set to 6 from the placed cell counts.

Open (see signoff/pending for each item with its figure):
- Clock trees, timing and hold repair, routing, fill and GDS at both levels.
- The whole sign-off run at both levels in both modes, and the project's own
  scripts (flat timing, scan shift simulation, four-state reset simulation,
  idle power, SLVT share, flat IR, switching activity, placed counts).
- Coverage in CI, and the RTL freeze.
- A known-answer codeword from the line standard itself: the inner code is
  defined in the specification, but its match with the line standard has not
  been checked.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model tests,
the testbench and mutants at both levels through sign-off, the partition
flow through placement with its floorplan and scan check (and a bad case that
must be rejected), equivalence of the placed partition netlist with the RTL,
and the early sign-off of both levels. It closes with a line
`ci: N passed, M failed`.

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
