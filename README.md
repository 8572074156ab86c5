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

Both levels are signed off: the whole sign-off run of the partition
`hase_lane` and that of the top `hase_gbx` each give SIGNOFF PASS
(runs/hase_lane_signoff_10_frozen_rtl.rst, runs/hase_gbx_signoff_11_pass.rst).
One of the project's own checks fails and stays open: on the final netlists
the power virus switches the staging and encoder XOR cells slightly less
often than random data in four of eight units (design review R3).
The RTL is frozen at commit `48eda5a`; from then on an RTL change needs a
reason from a report, a review or a failing test. Four items stay open in
all (below and in signoff/pending).

## Targets and results

The figures come from the runs named beside them: the partition's whole
sign-off run with `--record` at commit `95e1118`, the top's at commit
`4183e0b` (runs/signoff.csv), and the project's own checks on the same
layouts (runs/hase_gbx_checks_12_flat_and_power.rst). Every figure through
a memory rests on its typical-only view and is an estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Host words per 363-cycle frame, each lane | 340 | 340 | testbench `workload` |
| Whole sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | hase_lane_signoff_10, 95e1118 |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | hase_gbx_signoff_11, 4183e0b |
| Setup, partition, all modes and corners | slack >= 0 | +285.7 ps (func, SS) | partition whole run |
| Hold, partition, all modes and corners | slack >= 0 | +9.7 ps (FF) | partition whole run |
| Setup and hold, top, all modes and corners | slack >= 0 | +125.1 ps setup (SS), +11.8 ps hold (FF) | top whole run |
| Flat timing, top with four partitions, both modes | slack >= 0 | +120.1 ps setup (SS), +12.0 ps hold (FF) | `make flat-timing` |
| Static IR drop, partition share | 0.4% | 0.374% (VSS) | partition whole run |
| Static IR drop, top share, with partition power | 2.0% | VDD 1.57%, VSS 1.82% | top whole run |
| Flat static IR drop at the virus power (at 1.25 x) | 2.4% (3%) | 2.20% (2.75%), VSS at u_lane1 | `make flat-ir` |
| Idle standard-cell power | at most 15% of virus | 3.56% (4.59 mW against 129.0 mW) | `make power-activity` |
| Virus: shifter outputs per host cycle | near 1.0 | 0.9987 to 1.0002 | `make power-activity` |
| Virus: staging and encoder XOR cells | at least the random-data rate | 4 of 8 units 0.8% to 1.6% short (open) | `make power-activity` |
| Power, workload (TT) | | partition 30.42 mW, block 206.3 mW | whole runs |
| Partition size (plan corrected) | about 13,300 placed | 13,232 placed, 14,760 routed | hase_lane_signoff_10 |
| Top's own size (plan corrected) | about 35,000 placed | 35,076 placed, 42,120 routed | hase_gbx_layout_10 |
| Cells in all (top + 4 partitions) | about 96,000 | 88,004 placed, 101,160 routed | `make counts` |
| SLVT share of cells (routed) | at most 32% | 0.09% partition, 1.25% top, 0.57% in all | `make counts` |
| Channels between partitions | at most 10 um | 8.17 um | `make counts` |
| Scan shift through every chain, final netlists | 20 chains whole | 20 chains pass | `make scan-shift` |
| Partition starting utilization | 52% | 52.0% at floorplan, 61.2% routed | hase_lane_signoff_10 |
| Router markers, DRC, LVS | none | 0, pass, pass (both levels) | whole runs |
| Mutants, top / partition | 85% and 70% | 26/30, 19/20 / 30/30, 14/20 | whole runs |
| Coverage, lines and branches, top / partition | 90% | 99.3%, 98.4% / 100%, 99.1% | whole runs, and CI |

The outlines: partition die 106.164 x 72.090 um (7,653 um2) with a core
of 101.844 x 67.770 um (6,902 um2) at 52% starting utilization; top die
159.894 x 317.520 um (50,770 um2). The drop maps of both levels are drawn
by `make ir-maps` from their whole sign-off runs (doc/images/`*_ir_*.png`,
red at the level's share of the limit). The top's maps with bump columns of
one net (`hase_gbx_ir_*_columns.png`) were drawn by the same script from the
maps of hase_gbx signoff 09, kept aside before the next run.

## What is closed and what is open

Closed:
- Specification (doc/specification.rst), interface (doc/interface.rst) and
  review table (doc/design_review.rst), with R1 to R14, their tests and
  results.
- Python reference model with known-answer vectors (model/, tests/cases/), and
  a SystemVerilog model in the testbench that matches them.
- Full-size RTL of both levels with all 40 memories, frozen at `48eda5a`.
- Self-checking top-level testbench with 12 runs, all passing at both levels
  on the RTL and on the final netlists.
- Constraints by mode (`func`, `shift`) for both levels.
- Layout of both levels to GDS, the partition's abstract and its timing
  views (one corner a session), and the top's merged GDS.
- Whole sign-off of both levels: SIGNOFF PASS.
- The project's own checks, each with a bad input that it rejects: flat
  timing, flat IR, idle power and switching activity, scan shift through
  every chain, four-state power-on, cell counts with SLVT share and
  channels, and the floorplan and scan targets. Coverage of both levels runs
  in CI; no coverage exclusion is set.

Open (signoff/pending lists each with its figure):
- The virus's staging and encoder XOR cells switch slightly less often than
  with random data in four of eight units (R3).
- The known-answer codeword from the line standard itself (R13).
- Mutants that no port can show, listed by number.
- A weakness of the testbench: its check of the status during a host reset
  catches a stale snapshot only at some phases of the status handshake.

Known weaknesses of the checks, each measured or reasoned, none hiding a
failure that is known:
- Flat timing extracts with one set of RC rules for both corners and
  without crosstalk, and the top's constraints take each chip port's
  reference register from all registers, which in the flat run include the
  partitions'. It accepts only plain name lists in the partition's
  exceptions.
- The power and activity runs simulate without delays, so glitches are
  missing from every payload, and nets that stay unknown over a whole
  window (16,326 in the idle run, in gated blocks) count as still.
- The testbench's check of the status during a host reset catches a stale
  snapshot only when the reset meets the status handshake at rest.
- Sign-off's drop check run alone (`--only ir`) counts the partitions at
  zero power; only a whole run counts them.

## Building and testing

The test command is `make ci` (what `.ci/run` calls, about 12 minutes, 20 steps). It
runs the model tests, the testbench at both levels, the top's mutants and
the coverage of both levels through sign-off, the four-state power-on
simulation with its bad case, the partition flow through
placement with its floorplan and scan check, its scan shift simulation
(each with a bad case that must be rejected), equivalence of the placed
partition netlist with the RTL, the bad cases of the flat IR and power
checks, and the early sign-off of both levels. It closes with a line
`ci: N passed, M failed`. The checks that need both levels routed (flat
timing, flat IR, power and activity, and the whole sign-off runs) are not
part of CI; their results are in runs/.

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
| `make flat-timing` | flat timing of the top with its partitions, both modes, SS and FF |
| `make flat-ir` | flat static drop from both levels' sign-off maps |
| `make power-activity` | idle and virus power and switching on the final netlists |
| `make ir-maps` | pictures of each level's drop maps |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of a level (partition first) |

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
| checks/ | floorplan, scan, cell count, flat timing, flat IR and power checks |
| signoff/ | sign-off settings, locked limits, pending items |
| runs/ | run table and run records |
| doc/ | specification, interface, review, pictures |
