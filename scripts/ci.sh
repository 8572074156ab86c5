#!/usr/bin/env bash
# ============================================================================
# ci.sh : the continuous-integration steps, with a pass count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# each step's make starts afresh, not from the variables that the calling
# make exports
unset LEVEL NUM_THREADS PLATFORM_DIR NETLIST SDC_FILE RESULTS_DIR REPORTS_DIR BUILD_DIR LEVEL_SETTINGS
unset MAKEFLAGS MAKELEVEL MFLAGS

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one step, keep its log, count it
step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# a sign-off run passes unless its verdict is FAIL or ERROR
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
  tail -n 1 "$out/$name.log" | sed 's/^/   /'
}

# reference model
step model python3 -m pytest -q tests

# the released sources against the lock and their design descriptions; their
# bench is the shipped one with the ECO patches, run below
signoff_step design_top  signoff/hase_gbx.toml  --only lock,design --out build/ci/so_design_top
signoff_step design_lane signoff/hase_lane.toml --only lock,design --out build/ci/so_design_lane

# ECO 1: its patches apply to the released sources, and its bench passes;
# ECO 2's configurations read the same sources
step eco_source     make eco-source
signoff_step design_top_eco2  signoff/hase_gbx_eco2.toml  --only lock,design --out build/ci/so_design_top_eco2
signoff_step design_lane_eco2 signoff/hase_lane_eco2.toml --only lock,design --out build/ci/so_design_lane_eco2
signoff_step bench_top_eco1  signoff/hase_gbx_eco1.toml  --only lock,design,bench --out build/ci/so_bench_top_eco1
signoff_step bench_lane_eco1 signoff/hase_lane_eco1.toml --only lock,design,bench --out build/ci/so_bench_lane_eco1

# ECO 3: its patches apply after ECO 1's, and its top's sources are
# described as its configuration expects. Its bench runs in ECO 5's copy.
step eco3_source    make eco3-source
signoff_step design_top_eco3 signoff/hase_gbx_eco3.toml --only lock,design --out build/ci/so_design_top_eco3

# ECO 4: both configurations read the sources of release 1.3 as described
signoff_step design_lane_eco4 signoff/hase_lane_eco4.toml --only lock,design --out build/ci/so_design_lane_eco4
signoff_step design_top_eco4  signoff/hase_gbx_eco4.toml  --only lock,design --out build/ci/so_design_top_eco4

# Speed grade: its copy of release 1.3's sources, described as its
# configurations expect, the bad cases of its period reader and of the
# baseline's path table, and the early check of its partition placed in
# release 1.4's footprint
step speed_source      make speed-source LEVEL=hase_gbx
signoff_step design_lane_speed signoff/hase_lane_speed.toml --only lock,design --out build/ci/so_design_lane_speed
signoff_step design_top_speed  signoff/hase_gbx_speed.toml  --only lock,design --out build/ci/so_design_top_speed
step speed_clocks_bad  make speed-clocks-bad
step speed_paths_bad   make speed-baseline-bad
step layout_lane_speed make speed-stage LEVEL=hase_lane STAGE="place_global memory-views"
signoff_step early_lane_speed signoff/hase_lane_speed.toml --early build/speed/hase_lane/results/4_place_global.def \
  --out build/ci/early_lane_speed

# Compact derivative: its copy of release 1.3's sources, described as its
# configurations expect, and the early check of its partition placed in
# its own outline with release 1.4's pin order
step compact_source      make compact-source
signoff_step design_lane_compact signoff/hase_lane_compact.toml --only lock,design --out build/ci/so_design_lane_compact
signoff_step design_top_compact  signoff/hase_gbx_compact.toml  --only lock,design --out build/ci/so_design_top_compact
step layout_lane_compact make compact-stage LEVEL=hase_lane STAGE="place_global memory-views"
signoff_step early_lane_compact signoff/hase_lane_compact.toml --early build/compact/hase_lane/results/4_place_global.def \
  --out build/ci/early_lane_compact

# Low-power release: its copy of release 1.3's sources with four staging
# entries, whose bench passes at both levels, and the early check of its
# partition placed in its own outline with release 1.4's pin order
step lp_source      make lp-source
signoff_step bench_lane_lp signoff/hase_lane_lp.toml --only lock,design,bench --out build/ci/so_bench_lane_lp
signoff_step design_top_lp signoff/hase_gbx_lp.toml  --only lock,design --out build/ci/so_design_top_lp
step layout_lane_lp make lp-stage LEVEL=hase_lane STAGE="place_global memory-views"
signoff_step early_lane_lp signoff/hase_lane_lp.toml --early build/lp/hase_lane/results/4_place_global.def \
  --out build/ci/early_lane_lp

# ECO 5, the reset repair on the top of every build: the patched copies and
# their design descriptions, the bench of the base grade's copy and of the
# low-power release's, with the reset runs, which the shipped top must fail,
# and the four-state power-on of the repaired top; its early sign-off runs
# with the top's below, once the memory views are written
for build in base speed compact lp; do
  step eco5_source_$build make eco5-source BUILD=$build
done
signoff_step design_top_eco5_speed   signoff/hase_gbx_speed_eco5.toml   --only lock,design --out build/ci/so_design_top_eco5_speed
signoff_step design_top_eco5_compact signoff/hase_gbx_compact_eco5.toml --only lock,design --out build/ci/so_design_top_eco5_compact
signoff_step bench_top_eco5    signoff/hase_gbx_eco5.toml    --only lock,design,bench --out build/ci/so_bench_top_eco5
signoff_step bench_top_lp_eco5 signoff/hase_gbx_lp_eco5.toml --only lock,design,bench --out build/ci/so_bench_top_lp_eco5
step eco5_bench_bad   make eco5-bench-bad
step four_state_eco5  make four-state FOUR_STATE_OUT=build/ci/four_state_eco5 FOUR_STATE_DESIGN=build/eco5/base/src/hase_gbx.json

# bad cases of the Gray pointer's skew and of the abstracts' footprint and
# pin order
step gray_skew_bad     make gray-skew-bad GRAY_SKEW_OUT=build/ci/gray_skew
step footprint_bad     make handoff-footprint-bad

# mutants of the shipped RTL: the top's of ECO 5, the partition's of ECO 1
signoff_step mutants      signoff/hase_gbx_eco5.toml  --only mutants --out build/ci/so_mutants
signoff_step mutants_lane signoff/hase_lane_eco1.toml --only mutants --out build/ci/so_mutants_lane

# four-state power-on, and its bad case without a reset
step four_state     make four-state

# line and branch coverage of the bench at both levels, on the shipped RTL
signoff_step coverage_top  signoff/hase_gbx_eco5.toml  --only coverage --out build/ci/so_coverage_top
signoff_step coverage_lane signoff/hase_lane_eco1.toml --only coverage --out build/ci/so_coverage_lane

# partition flow through placement, with its checks
step synth_lane     make synth LEVEL=hase_lane
step layout_lane    make place_detail LEVEL=hase_lane
step targets_lane   make check-floorplan LEVEL=hase_lane
step targets_bad    make check-floorplan-bad LEVEL=hase_lane
step shift_lane     make scan-shift LEVEL=hase_lane
step shift_bad      make scan-shift-bad LEVEL=hase_lane
step equiv_lane     make equiv LEVEL=hase_lane EQUIV_NETLIST=build/hase_lane/results/4_place_global.v SCAN=1 EQUIV_DIR=build/equiv/hase_lane_placed
step memory_views   make memory-views LEVEL=hase_lane
signoff_step early_lane signoff/hase_lane.toml --early build/hase_lane/results/4_place_global.def --out build/ci/early_lane

# flat drop and power: the bad cases must be rejected
step flat_ir_bad    make flat-ir-bad
step power_bad      make power-activity-bad
step power_target_bad make power-target-bad

# top: synthesized netlist
step synth_top      make synth LEVEL=hase_gbx
signoff_step early_top signoff/hase_gbx.toml --early build/hase_gbx/synth/1_synth.v --out build/ci/early_top
step synth_top_eco5 make eco5-synth BUILD=base
signoff_step early_top_eco5 signoff/hase_gbx_eco5.toml --early build/eco5/base/hase_gbx/synth/1_synth.v \
  --out build/ci/early_top_eco5

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
