#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both grades to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# 'all' builds every level that the four builds of ECO 5 stand on and
# signs off ECO 5's new top of each with its partition. 'shipped' signs
# off releases 1.4 to 1.7 as they were shipped, 'speed' the speed grade
# alone, on release 1.4's footprint, 'compact' the compact derivative alone
# and 'lp' the low-power release alone. 'eco5-BUILD' takes ECO 5 on one
# build, whose layouts must stand. Each builds release 1.4 first.
grades=${1:-all}
case "$grades" in
  all|shipped|speed|compact|lp|eco5-base|eco5-speed|eco5-compact|eco5-lp) ;;
  *) echo "usage: signoff.sh [shipped|speed|compact|lp|eco5-BUILD]"; exit 2 ;;
esac

unset LEVEL NUM_THREADS PLATFORM_DIR NETLIST SDC_FILE RESULTS_DIR REPORTS_DIR BUILD_DIR LEVEL_SETTINGS
unset MAKEFLAGS MAKELEVEL MFLAGS

# The thread counts are pinned, so that a run repeats exactly.
layout_threads=8
signoff_threads=8

# SIGNOFF_RECORD=1 renews the sign-off figures in runs/signoff.csv.
record=${SIGNOFF_RECORD:-}

out=build/signoff_all
[ "$grades" != all ] && out=build/signoff_$grades
rm -rf "$out"
mkdir -p "$out"
start_time=$(date +%s)
failed=0
open=0
results=()

# Rows of signoff/pending with a plain key stand for the own checks.
open_keys=$(awk '!/^#/ && NF && $1 !~ /:/ {print $1}' signoff/pending)

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# step NAME KEY COMMAND...: KEY names the open item that a failure of the
# step stands under, or '-'.
step() {
  local name=$1 key=$2
  shift 2
  local log=$out/$name.log
  local begin=$SECONDS
  local verdict
  if "$@" >"$log" 2>&1; then
    verdict=PASS
  elif [ "$key" != "-" ] && grep -qx "$key" <<<"$open_keys"; then
    verdict="OPEN ($key)"
    open=$((open + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  local line
  line=$(printf '%-22s %-12s %5d s  %s' "$name" "$verdict" $((SECONDS - begin)) "$log")
  echo "$line"
  results+=("$line")
  [ "$verdict" != FAIL ]
}

# A whole sign-off run: its last line is the verdict, and OPEN means that
# all that failed is on the pending list.
signoff_step() {
  local name=$1 config=$2 folder=$3
  local log=$out/$name.log
  local begin=$SECONDS
  signoff run "$config" -j "$signoff_threads" --out "$folder" ${record:+--record} >"$log" 2>&1
  local verdict
  verdict=$(tail -n 1 "$log")
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    "SIGNOFF OPEN"*) open=$((open + 1)) ;;
    *) failed=$((failed + 1)); verdict="FAIL (${verdict:-no verdict})" ;;
  esac
  local line
  line=$(printf '%-22s %-12s %5d s  %s' "$name" "$verdict" $((SECONDS - begin)) "$log")
  echo "$line"
  results+=("$line")
}

finish() {
  local total=$(( $(date +%s) - start_time ))
  {
    echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes')"
    echo "started $(date -u -d @"$start_time" '+%Y-%m-%d %H:%M') UTC, $total s"
    printf '%s\n' "${results[@]}"
    echo "signoff: $failed failed, $open open"
  } > "$out/summary.txt"
  echo "signoff: $failed failed, $open open, $total s"
  [ "$failed" -eq 0 ]
  exit $?
}

# ----------------------------------------------------------------------------
# Layout of release 1.0
# ----------------------------------------------------------------------------
# The partition first, with its views, then the top, which reads them. A
# level that does not reach GDS ends the run.
step layout_hase_lane - make final LEVEL=hase_lane NUM_THREADS=$layout_threads || finish
step views_hase_lane  - make abstract LEVEL=hase_lane NUM_THREADS=$layout_threads || finish
step layout_hase_gbx  - make final LEVEL=hase_gbx NUM_THREADS=$layout_threads || finish

# ----------------------------------------------------------------------------
# ECO 1
# ----------------------------------------------------------------------------
# The patched sources, then the ECO of each released layout, partition
# first. Each must succeed for the run to go on.
eco=build/eco1
sources=$eco/src

step eco_source    - make eco-source || finish
step eco_hase_lane - make eco-final LEVEL=hase_lane NUM_THREADS=$layout_threads || finish
step eco_hase_gbx  - make eco-final LEVEL=hase_gbx NUM_THREADS=$layout_threads || finish

# ----------------------------------------------------------------------------
# ECO 2
# ----------------------------------------------------------------------------
# Spare groups on the layouts of ECO 1, partition first
step spares_hase_lane - make spare-final LEVEL=hase_lane NUM_THREADS=$layout_threads || finish
step spares_hase_gbx  - make spare-final LEVEL=hase_gbx NUM_THREADS=$layout_threads || finish

# ----------------------------------------------------------------------------
# ECO 3
# ----------------------------------------------------------------------------
# The AXI reset change on the top of ECO 2; the partition stays ECO 2's
eco2=build/eco2
eco3=build/eco3
sources=$eco3/src

step eco3_source   - make eco3-source || finish
step eco3_hase_gbx - make eco3-final NUM_THREADS=$layout_threads || finish

# ----------------------------------------------------------------------------
# ECO 4
# ----------------------------------------------------------------------------
# Power recovery on release 1.3's layouts, the partition first, whose views
# the top reads
eco4=build/eco4

step eco4_hase_lane - make eco4-final LEVEL=hase_lane SETTINGS=flow/hase_lane/settings.tcl NUM_THREADS=$layout_threads || finish
step eco4_hase_gbx  - make eco4-final LEVEL=hase_gbx SETTINGS=flow/hase_gbx/settings.tcl NUM_THREADS=$layout_threads || finish

# ----------------------------------------------------------------------------
# Sign-off of release 1.4: both levels of ECO 4
# ----------------------------------------------------------------------------
# Spare flip-flops join no scan chain: the scan checks of both grades take
# them by the spares' name prefix.
spare_prefix=$(awk -F'\t' '$1 == "setting" && $2 == "prefix" {print $3}' flow/spares.tsv)

base_grade() {
lane=$eco4/hase_lane/results
top=$eco4/hase_gbx/results

signoff_step signoff_hase_lane_eco4 signoff/hase_lane_eco4.toml $eco4/hase_lane/signoff
signoff_step signoff_hase_gbx_eco4  signoff/hase_gbx_eco4.toml  $eco4/hase_gbx/signoff

# ----------------------------------------------------------------------------
# Own checks on the layouts of release 1.4
# ----------------------------------------------------------------------------
# The floorplan check counts every cell into the placed utilization, so it
# reads the routed layout before fill, which for both levels is ECO 4's
# sizing stage. The ECOs keep the floorplan, and the top's bumps and feed
# points are those of its grid stage in release 1.0.

floorplan_targets() {
  local level=$1
  shift
  make check-floorplan LEVEL="$level" FLOORPLAN_PLACED="$eco4/$level/results/r1_size.def" \
    FLOORPLAN_SPARES="$spare_prefix" "$@"
}

step spares_check_hase_lane   - make spare-check LEVEL=hase_lane SPARE_CHECK_DEF=$lane/10_final.def
step spares_check_hase_gbx    - make spare-check LEVEL=hase_gbx SPARE_CHECK_DEF=$top/10_final.def
step spares_bad_hase_lane     - make spare-check-bad LEVEL=hase_lane SPARE_CHECK_DEF=$lane/10_final.def
step spares_bad_hase_gbx      - make spare-check-bad LEVEL=hase_gbx SPARE_CHECK_DEF=$top/10_final.def
step scan_shift_hase_lane - make scan-shift LEVEL=hase_lane SCAN_SHIFT_OUT=$eco4/scan_shift/hase_lane SCAN_SPARES="$spare_prefix" \
  SCAN_NETLIST=$lane/10_final.v SCAN_CHAINS=$lane/3_scan_chains.txt
step scan_shift_hase_gbx  - make scan-shift LEVEL=hase_gbx SCAN_SHIFT_OUT=$eco4/scan_shift/hase_gbx SCAN_SPARES="$spare_prefix" \
  SCAN_NETLIST=$top/10_final.v SCAN_CHAINS=$top/3_scan_chains.txt \
  SCAN_PARTITION="$lane/10_final.v $lane/3_scan_chains.txt"
step four_state           - make four-state FOUR_STATE_OUT=$eco4/four_state FOUR_STATE_DESIGN=$sources/hase_gbx.json
step four_state_final     - make four-state-final FOUR_STATE_OUT=$eco4/four_state_final FOUR_STATE_DESIGN=$sources/hase_gbx.json \
  FOUR_STATE_FINAL="$lane/10_final.v $top/10_final.v"
step flat_timing          - make flat-timing FLAT_DIR=$eco4/flat_timing \
  FLAT_TOP_DB=$top/10_final.odb FLAT_PARTITION_DB=$lane/10_final.odb
step flat_ir              - make flat-ir FLAT_IR_TOP=$eco4/hase_gbx/signoff/ir FLAT_IR_PARTITION=$eco4/hase_lane/signoff/ir
step power_activity       virus_activity make power-activity POWER_DIR=$eco4/power_activity \
  POWER_DESIGN=$sources/hase_gbx.json POWER_TOP_NETLIST=$top/10_final.v POWER_PARTITION_NETLIST=$lane/10_final.v \
  POWER_TOP_DB=$top/10_final.odb POWER_PARTITION_DB=$lane/10_final.odb
step power_target         power_recovery make power-target POWER_DIR=$eco4/power_activity
step power_breakdown      - make eco4-power
step counts               - make counts COUNTS_PARTITION_DEF=$lane/10_final.def COUNTS_TOP_DEF=$top/10_final.def \
  COUNTS_LEFS=$eco4/hase_lane/abstract/hase_lane.lef
step targets_hase_lane    - floorplan_targets hase_lane
step targets_hase_gbx     - floorplan_targets hase_gbx FLOORPLAN_LEFS=$eco4/hase_lane/abstract/hase_lane.lef \
  BUMP_CONFIG=signoff/hase_gbx_eco4.toml PARTITION_FEED_CONFIG=signoff/hase_lane_eco4.toml \
  PARTITION_FEED_LAYOUT=$lane/10_final.def
# The top's bad floorplan, bump and feed-point cases read the partition's
# views, so they run here rather than in CI.
step targets_bad_hase_gbx - make check-floorplan-bad LEVEL=hase_gbx LAYOUT_DIR=$eco2/hase_gbx

mbist=(MBIST_DIR=$eco4/mbist MBIST_TOP_NETLIST=$top/10_final.v MBIST_PARTITION_NETLIST=$lane/10_final.v
       MBIST_SOURCE=$sources MBIST_DESIGN=$sources/hase_gbx.json)
step mbist_final          - make mbist-final "${mbist[@]}"
step mbist_final_classes  - make mbist-final-classes "${mbist[@]}"

# The handshake at an AXI reset on the final netlists, then on a copy of
# the top's in which a ready output carries no reset, which must fail
bench=(ECO3_BENCH_LANE=$lane/10_final.v ECO3_BENCH_TOP=$top/10_final.v)
step eco3_bench_final     - make eco3-bench-final "${bench[@]}"
step eco3_bench_bad       - make eco3-bench-bad "${bench[@]}"

# Mask layers of ECO 3's top against release 1.2: only V1 and M2 to M7
# differ, then a copy with an M1 box added, which must fail. Release 1.3
# stays buildable, and this check still judges its layout.
# Spread of the elastic buffer's Gray write pointer at the first
# synchronizer stage, then a late and a missing bit that must fail
step gray_skew            - make gray-skew GRAY_SKEW_DB=$lane/10_final.odb GRAY_SKEW_OUT=$eco4/gray_skew
step gray_skew_bad        - make gray-skew-bad GRAY_SKEW_OUT=$eco4/gray_skew

step eco3_layers          - make eco3-layers
step eco3_layers_bad      - make eco3-layers-bad
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# Release 1.3's function built again at the grade's clocks in release 1.4's
# footprint, the partition first, then its sign-off and the top's, then the
# own checks on the grade's layouts. The grade's design description carries
# its clock periods, which the benches take.
speed_grade() {
  local speed=build/speed
  local lane=$speed/hase_lane/results
  local top=$speed/hase_gbx/results
  local design=$speed/src/hase_gbx.json

  step speed_source          - make speed-source LEVEL=hase_gbx || return
  step speed_hase_lane       - make speed-final LEVEL=hase_lane SPEED_THREADS=$layout_threads || return
  step speed_hase_gbx        - make speed-final LEVEL=hase_gbx SPEED_THREADS=$layout_threads || return

  signoff_step signoff_hase_lane_speed signoff/hase_lane_speed.toml $speed/hase_lane/signoff
  signoff_step signoff_hase_gbx_speed  signoff/hase_gbx_speed.toml  $speed/hase_gbx/signoff

  step speed_spares_hase_lane      - make speed-spare-check LEVEL=hase_lane
  step speed_spares_hase_gbx       - make speed-spare-check LEVEL=hase_gbx
  step speed_spares_bad_hase_lane  - make speed-spare-check-bad LEVEL=hase_lane
  step speed_spares_bad_hase_gbx   - make speed-spare-check-bad LEVEL=hase_gbx
  step speed_scan_shift_hase_lane  - make scan-shift LEVEL=hase_lane SCAN_SHIFT_OUT=$speed/scan_shift/hase_lane \
    SCAN_SPARES="$spare_prefix" SCAN_NETLIST=$lane/10_final.v SCAN_CHAINS=$lane/3_scan_chains.txt
  step speed_scan_shift_hase_gbx   - make scan-shift LEVEL=hase_gbx SCAN_SHIFT_OUT=$speed/scan_shift/hase_gbx \
    SCAN_SPARES="$spare_prefix" SCAN_NETLIST=$top/10_final.v SCAN_CHAINS=$top/3_scan_chains.txt \
    SCAN_PARTITION="$lane/10_final.v $lane/3_scan_chains.txt"
  step speed_four_state_final      - make four-state-final FOUR_STATE_OUT=$speed/four_state_final \
    FOUR_STATE_DESIGN=$design FOUR_STATE_FINAL="$lane/10_final.v $top/10_final.v"
  step speed_flat_timing           - make flat-timing FLAT_DIR=$speed/flat_timing FLAT_CONSTRAINTS=constraints/speed \
    FLAT_TOP_DB=$top/10_final.odb FLAT_PARTITION_DB=$lane/10_final.odb
  step speed_flat_ir               - make flat-ir FLAT_IR_TOP=$speed/hase_gbx/signoff/ir \
    FLAT_IR_PARTITION=$speed/hase_lane/signoff/ir
  step speed_power_activity        - make power-activity POWER_DIR=$speed/power_activity POWER_DESIGN=$design \
    POWER_SDC=constraints/speed/hase_gbx_func.sdc POWER_TOP_NETLIST=$top/10_final.v \
    POWER_PARTITION_NETLIST=$lane/10_final.v POWER_TOP_DB=$top/10_final.odb POWER_PARTITION_DB=$lane/10_final.odb
  step speed_counts                - make counts COUNTS_PARTITION_DEF=$lane/10_final.def COUNTS_TOP_DEF=$top/10_final.def \
    COUNTS_LEFS=$speed/hase_lane/abstract/hase_lane.lef
  step speed_targets_hase_lane     - make speed-check-floorplan LEVEL=hase_lane
  step speed_targets_hase_gbx      - make speed-check-floorplan LEVEL=hase_gbx

  local mbist=(MBIST_DIR=$speed/mbist MBIST_TOP_NETLIST=$top/10_final.v MBIST_PARTITION_NETLIST=$lane/10_final.v
               MBIST_SOURCE=$speed/src MBIST_DESIGN=$design)
  step speed_mbist_final           - make mbist-final "${mbist[@]}"
  step speed_mbist_final_classes   - make mbist-final-classes "${mbist[@]}"

  local bench=(ECO3_BENCH_LANE=$lane/10_final.v ECO3_BENCH_TOP=$top/10_final.v
               ECO3_BENCH_FINAL=$speed/bench_final ECO3_BENCH_BAD=$speed/bench_bad)
  step speed_eco3_bench_final      - make eco3-bench-final "${bench[@]}"
  step speed_eco3_bench_bad        - make eco3-bench-bad "${bench[@]}"
  step speed_gray_skew             - make gray-skew GRAY_SKEW_DB=$lane/10_final.odb \
    GRAY_SKEW_SDC=constraints/speed/hase_lane_func.sdc GRAY_SKEW_OUT=$speed/gray_skew
}

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------
# Release 1.3's function at the base clocks, laid out anew at 60% starting
# utilization with release 1.4's pin order, the partition first, then its
# sign-off and the top's, then the own checks on the derivative's layouts.
compact_grade() {
  local compact=build/compact
  local lane=$compact/hase_lane/results
  local top=$compact/hase_gbx/results
  local design=$compact/src/hase_gbx.json
  local constraints=$compact/src/constraints

  step compact_source          - make compact-source || return
  step compact_hase_lane       - make compact-final LEVEL=hase_lane COMPACT_THREADS=$layout_threads || return
  step compact_hase_gbx        - make compact-final LEVEL=hase_gbx COMPACT_THREADS=$layout_threads || return

  signoff_step signoff_hase_lane_compact signoff/hase_lane_compact.toml $compact/hase_lane/signoff
  signoff_step signoff_hase_gbx_compact  signoff/hase_gbx_compact.toml  $compact/hase_gbx/signoff

  step compact_spares_hase_lane      - make compact-spare-check LEVEL=hase_lane
  step compact_spares_hase_gbx       - make compact-spare-check LEVEL=hase_gbx
  step compact_spares_bad_hase_lane  - make compact-spare-check-bad LEVEL=hase_lane
  step compact_spares_bad_hase_gbx   - make compact-spare-check-bad LEVEL=hase_gbx
  step compact_scan_shift_hase_lane  - make scan-shift LEVEL=hase_lane SCAN_SHIFT_OUT=$compact/scan_shift/hase_lane \
    SCAN_SPARES="$spare_prefix" SCAN_NETLIST=$lane/10_final.v SCAN_CHAINS=$lane/3_scan_chains.txt
  step compact_scan_shift_hase_gbx   - make scan-shift LEVEL=hase_gbx SCAN_SHIFT_OUT=$compact/scan_shift/hase_gbx \
    SCAN_SPARES="$spare_prefix" SCAN_NETLIST=$top/10_final.v SCAN_CHAINS=$top/3_scan_chains.txt \
    SCAN_PARTITION="$lane/10_final.v $lane/3_scan_chains.txt"
  step compact_four_state_final      - make four-state-final FOUR_STATE_OUT=$compact/four_state_final \
    FOUR_STATE_DESIGN=$design FOUR_STATE_FINAL="$lane/10_final.v $top/10_final.v"
  step compact_flat_timing           - make flat-timing FLAT_DIR=$compact/flat_timing FLAT_CONSTRAINTS=$constraints \
    FLAT_TOP_DB=$top/10_final.odb FLAT_PARTITION_DB=$lane/10_final.odb \
    FLAT_MEMORY_VIEWS="$compact/memory_views/fakeregfile_64x64.lib $compact/memory_views/fakeregfile_128x64.lib"
  step compact_flat_ir               - make flat-ir FLAT_IR_TOP=$compact/hase_gbx/signoff/ir \
    FLAT_IR_PARTITION=$compact/hase_lane/signoff/ir
  step compact_power_activity        - make power-activity POWER_DIR=$compact/power_activity POWER_DESIGN=$design \
    POWER_SDC=$constraints/hase_gbx_func.sdc POWER_TOP_NETLIST=$top/10_final.v \
    POWER_PARTITION_NETLIST=$lane/10_final.v POWER_TOP_DB=$top/10_final.odb POWER_PARTITION_DB=$lane/10_final.odb
  step compact_power_target          - make power-target POWER_DIR=$compact/power_activity POWER_TARGET_MW=132.034
  step compact_counts                - make counts COUNTS_PARTITION_DEF=$lane/10_final.def COUNTS_TOP_DEF=$top/10_final.def \
    COUNTS_LEFS=$compact/hase_lane/abstract/hase_lane.lef
  step compact_targets_hase_lane     - make compact-check-floorplan LEVEL=hase_lane
  step compact_targets_hase_gbx      - make compact-check-floorplan LEVEL=hase_gbx

  local mbist=(MBIST_DIR=$compact/mbist MBIST_TOP_NETLIST=$top/10_final.v MBIST_PARTITION_NETLIST=$lane/10_final.v
               MBIST_SOURCE=$compact/src MBIST_DESIGN=$design)
  step compact_mbist_final           - make mbist-final "${mbist[@]}"
  step compact_mbist_final_classes   - make mbist-final-classes "${mbist[@]}"

  local bench=(ECO3_BENCH_LANE=$lane/10_final.v ECO3_BENCH_TOP=$top/10_final.v
               ECO3_BENCH_FINAL=$compact/bench_final ECO3_BENCH_BAD=$compact/bench_bad)
  step compact_eco3_bench_final      - make eco3-bench-final "${bench[@]}"
  step compact_eco3_bench_bad        - make eco3-bench-bad "${bench[@]}"
  step compact_gray_skew             - make gray-skew GRAY_SKEW_DB=$lane/10_final.odb \
    GRAY_SKEW_SDC=$constraints/hase_lane_func.sdc GRAY_SKEW_OUT=$compact/gray_skew
}


# ----------------------------------------------------------------------------
# Low-power release
# ----------------------------------------------------------------------------
# Release 1.3's function with four staging entries at the base clocks, the
# partition sized anew with release 1.4's pin order and the top in release
# 1.4's footprint, the partition first, then its sign-off and the top's,
# then the own checks on the release's layouts.
lp_grade() {
  local lp=build/lp
  local lane=$lp/hase_lane/results
  local top=$lp/hase_gbx/results
  local design=$lp/src/hase_gbx.json
  local constraints=$lp/src/constraints

  step lp_source          - make lp-source || return
  step lp_bench           - make lp-bench
  step lp_bench_bad       - make lp-bench-bad
  step lp_hase_lane       - make lp-final LEVEL=hase_lane LP_THREADS=$layout_threads || return
  step lp_hase_gbx        - make lp-final LEVEL=hase_gbx LP_THREADS=$layout_threads || return

  signoff_step signoff_hase_lane_lp signoff/hase_lane_lp.toml $lp/hase_lane/signoff
  signoff_step signoff_hase_gbx_lp  signoff/hase_gbx_lp.toml  $lp/hase_gbx/signoff

  step lp_spares_hase_lane      - make lp-spare-check LEVEL=hase_lane
  step lp_spares_hase_gbx       - make lp-spare-check LEVEL=hase_gbx
  step lp_spares_bad_hase_lane  - make lp-spare-check-bad LEVEL=hase_lane
  step lp_spares_bad_hase_gbx   - make lp-spare-check-bad LEVEL=hase_gbx
  step lp_scan_shift_hase_lane  - make scan-shift LEVEL=hase_lane SCAN_SHIFT_OUT=$lp/scan_shift/hase_lane \
    SCAN_SPARES="$spare_prefix" SCAN_NETLIST=$lane/10_final.v SCAN_CHAINS=$lane/3_scan_chains.txt
  step lp_scan_shift_hase_gbx   - make scan-shift LEVEL=hase_gbx SCAN_SHIFT_OUT=$lp/scan_shift/hase_gbx \
    SCAN_SPARES="$spare_prefix" SCAN_NETLIST=$top/10_final.v SCAN_CHAINS=$top/3_scan_chains.txt \
    SCAN_PARTITION="$lane/10_final.v $lane/3_scan_chains.txt"
  step lp_four_state_final      - make four-state-final FOUR_STATE_OUT=$lp/four_state_final \
    FOUR_STATE_DESIGN=$design FOUR_STATE_FINAL="$lane/10_final.v $top/10_final.v"
  step lp_flat_timing           - make flat-timing FLAT_DIR=$lp/flat_timing FLAT_CONSTRAINTS=$constraints \
    FLAT_TOP_DB=$top/10_final.odb FLAT_PARTITION_DB=$lane/10_final.odb \
    FLAT_MEMORY_VIEWS="$lp/memory_views/fakeregfile_64x64.lib $lp/memory_views/fakeregfile_128x64.lib"
  step lp_flat_ir               - make flat-ir FLAT_IR_TOP=$lp/hase_gbx/signoff/ir \
    FLAT_IR_PARTITION=$lp/hase_lane/signoff/ir
  step lp_power_activity        - make power-activity POWER_DIR=$lp/power_activity POWER_DESIGN=$design \
    POWER_SDC=$constraints/hase_gbx_func.sdc POWER_TOP_NETLIST=$top/10_final.v \
    POWER_PARTITION_NETLIST=$lane/10_final.v POWER_TOP_DB=$top/10_final.odb POWER_PARTITION_DB=$lane/10_final.odb
  step lp_power_target          lp_power make power-target POWER_DIR=$lp/power_activity POWER_TARGET_MW=118.8
  step lp_power_breakdown       - make lp-power
  step lp_counts                - make counts COUNTS_PARTITION_DEF=$lane/10_final.def COUNTS_TOP_DEF=$top/10_final.def \
    COUNTS_LEFS=$lp/hase_lane/abstract/hase_lane.lef
  step lp_targets_hase_lane     - make lp-check-floorplan LEVEL=hase_lane
  step lp_targets_hase_gbx      - make lp-check-floorplan LEVEL=hase_gbx

  local mbist=(MBIST_DIR=$lp/mbist MBIST_TOP_NETLIST=$top/10_final.v MBIST_PARTITION_NETLIST=$lane/10_final.v
               MBIST_SOURCE=$lp/src MBIST_DESIGN=$design)
  step lp_mbist_final           - make mbist-final "${mbist[@]}"
  step lp_mbist_final_classes   - make mbist-final-classes "${mbist[@]}"

  local bench=(ECO3_BENCH_LANE=$lane/10_final.v ECO3_BENCH_TOP=$top/10_final.v ECO3_BENCH_DESIGN=$design
               ECO3_BENCH_FINAL=$lp/bench_final ECO3_BENCH_BAD=$lp/bench_bad)
  step lp_eco3_bench_final      - make eco3-bench-final "${bench[@]}"
  step lp_eco3_bench_bad        - make eco3-bench-bad "${bench[@]}"
  step lp_gray_skew             - make gray-skew GRAY_SKEW_DB=$lane/10_final.odb \
    GRAY_SKEW_SDC=$constraints/hase_lane_func.sdc GRAY_SKEW_OUT=$lp/gray_skew
}

# ----------------------------------------------------------------------------
# Layouts of the derived builds, without their sign-off
# ----------------------------------------------------------------------------
speed_layout() {
  step speed_source          - make speed-source LEVEL=hase_gbx || return
  step speed_hase_lane       - make speed-final LEVEL=hase_lane SPEED_THREADS=$layout_threads || return
  step speed_hase_gbx        - make speed-final LEVEL=hase_gbx SPEED_THREADS=$layout_threads || return
}

compact_layout() {
  step compact_source        - make compact-source || return
  step compact_hase_lane     - make compact-final LEVEL=hase_lane COMPACT_THREADS=$layout_threads || return
  step compact_hase_gbx      - make compact-final LEVEL=hase_gbx COMPACT_THREADS=$layout_threads || return
}

lp_layout() {
  step lp_source             - make lp-source || return
  step lp_hase_lane          - make lp-final LEVEL=hase_lane LP_THREADS=$layout_threads || return
  step lp_hase_gbx           - make lp-final LEVEL=hase_gbx LP_THREADS=$layout_threads || return
}

# ----------------------------------------------------------------------------
# ECO 5
# ----------------------------------------------------------------------------
# The reset repair on the top of one build: its patched copy, a new top in
# the shipped top's footprint on the build's partition, the sign-off of the
# partition and of the new top, then the own checks of both levels.
eco5_build() {
  local build=$1 partition lane_config top_config top_settings lane_sdc power_target= power_key=- memory_views=
  local lane_checks
  case $build in
    base)    partition=build/eco4;    lane_config=signoff/hase_lane_eco5.toml
             top_config=signoff/hase_gbx_eco5.toml; top_settings=flow/eco5/hase_gbx/settings.tcl; power_target=118.8; power_key=power_recovery
             lane_sdc=constraints/hase_lane_func.sdc
             lane_checks=(spare-check spare-check-bad check-floorplan
                          "FLOORPLAN_PLACED=build/eco4/hase_lane/results/r1_size.def FLOORPLAN_SPARES=$spare_prefix") ;;
    speed)   partition=build/speed;   lane_config=signoff/hase_lane_speed.toml
             top_config=signoff/hase_gbx_speed_eco5.toml; top_settings=flow/speed/hase_gbx/settings.tcl
             lane_sdc=constraints/speed/hase_lane_func.sdc
             lane_checks=(speed-spare-check speed-spare-check-bad speed-check-floorplan "") ;;
    compact) partition=build/compact; lane_config=signoff/hase_lane_compact.toml
             top_config=signoff/hase_gbx_compact_eco5.toml; top_settings=flow/compact/hase_gbx/settings.tcl; power_target=132.034
             lane_sdc=build/compact/src/constraints/hase_lane_func.sdc
             lane_checks=(compact-spare-check compact-spare-check-bad compact-check-floorplan "")
             memory_views="$partition/memory_views/fakeregfile_64x64.lib $partition/memory_views/fakeregfile_128x64.lib" ;;
    lp)      partition=build/lp;      lane_config=signoff/hase_lane_lp.toml
             top_config=signoff/hase_gbx_lp_eco5.toml; top_settings=flow/lp/hase_gbx/settings.tcl; power_target=118.8
             lane_sdc=build/lp/src/constraints/hase_lane_func.sdc
             lane_checks=(lp-spare-check lp-spare-check-bad lp-check-floorplan "")
             memory_views="$partition/memory_views/fakeregfile_64x64.lib $partition/memory_views/fakeregfile_128x64.lib" ;;
  esac
  local eco5=build/eco5/$build
  local lane=$partition/hase_lane/results
  local top=$eco5/hase_gbx/results
  local design=$eco5/src/hase_gbx.json
  local constraints=$eco5/src/constraints
  [ "$build" = speed ] && constraints=$eco5/src/constraints/speed
  local name=eco5_$build
  # The base grade's partition is signed off under ECO 5's top in a folder
  # of its own, since release 1.4's run stands in the partition's.
  local lane_signoff=$partition/hase_lane/signoff
  [ "$build" = base ] && lane_signoff=$eco5/hase_lane_signoff

  step ${name}_source        - make eco5-source BUILD=$build || return
  step ${name}_hase_gbx      - make eco5-final BUILD=$build ECO5_THREADS=$layout_threads || return

  signoff_step signoff_${name}_hase_lane $lane_config $lane_signoff
  signoff_step signoff_${name}_hase_gbx  $top_config  $eco5/hase_gbx/signoff

  step ${name}_spares_hase_lane     - make ${lane_checks[0]} LEVEL=hase_lane SPARE_CHECK_DEF=$lane/10_final.def
  step ${name}_spares_bad_hase_lane - make ${lane_checks[1]} LEVEL=hase_lane SPARE_CHECK_DEF=$lane/10_final.def
  step ${name}_spares_hase_gbx      - make eco5-spare-check BUILD=$build
  step ${name}_spares_bad_hase_gbx  - make eco5-spare-check-bad BUILD=$build
  step ${name}_scan_shift_hase_lane - make scan-shift LEVEL=hase_lane SCAN_SHIFT_OUT=$eco5/scan_shift/hase_lane \
    SCAN_SPARES="$spare_prefix" SCAN_NETLIST=$lane/10_final.v SCAN_CHAINS=$lane/3_scan_chains.txt
  step ${name}_scan_shift_hase_gbx  - make scan-shift LEVEL=hase_gbx SCAN_SHIFT_OUT=$eco5/scan_shift/hase_gbx \
    SCAN_SPARES="$spare_prefix" SCAN_NETLIST=$top/10_final.v SCAN_CHAINS=$top/3_scan_chains.txt \
    SCAN_PARTITION="$lane/10_final.v $lane/3_scan_chains.txt"
  step ${name}_four_state_final     - make four-state-final FOUR_STATE_OUT=$eco5/four_state_final \
    FOUR_STATE_DESIGN=$design FOUR_STATE_FINAL="$lane/10_final.v $top/10_final.v"
  step ${name}_flat_timing          - make flat-timing FLAT_DIR=$eco5/flat_timing FLAT_CONSTRAINTS=$constraints \
    FLAT_TOP_DB=$top/10_final.odb FLAT_PARTITION_DB=$lane/10_final.odb ${memory_views:+FLAT_MEMORY_VIEWS="$memory_views"}
  step ${name}_flat_ir              - make flat-ir FLAT_IR_TOP=$eco5/hase_gbx/signoff/ir \
    FLAT_IR_PARTITION=$lane_signoff/ir
  step ${name}_power_activity       - make power-activity POWER_DIR=$eco5/power_activity POWER_DESIGN=$design \
    POWER_SDC=$constraints/hase_gbx_func.sdc POWER_TOP_NETLIST=$top/10_final.v \
    POWER_PARTITION_NETLIST=$lane/10_final.v POWER_TOP_DB=$top/10_final.odb POWER_PARTITION_DB=$lane/10_final.odb
  if [ -n "$power_target" ]; then
    step ${name}_power_target       $power_key make power-target POWER_DIR=$eco5/power_activity POWER_TARGET_MW=$power_target
  fi
  step ${name}_counts               - make counts COUNTS_PARTITION_DEF=$lane/10_final.def COUNTS_TOP_DEF=$top/10_final.def \
    COUNTS_LEFS=$partition/hase_lane/abstract/hase_lane.lef
  step ${name}_targets_hase_lane    - make ${lane_checks[2]} LEVEL=hase_lane ${lane_checks[3]}
  step ${name}_targets_hase_gbx     - make eco5-check-floorplan BUILD=$build

  local mbist=(MBIST_DIR=$eco5/mbist MBIST_TOP_NETLIST=$top/10_final.v MBIST_PARTITION_NETLIST=$lane/10_final.v
               MBIST_SOURCE=$eco5/src MBIST_DESIGN=$design)
  step ${name}_mbist_final          - make mbist-final "${mbist[@]}"
  step ${name}_mbist_final_classes  - make mbist-final-classes "${mbist[@]}"

  local bench=(ECO3_BENCH_LANE=$lane/10_final.v ECO3_BENCH_TOP=$top/10_final.v ECO3_BENCH_DESIGN=$design
               ECO3_BENCH_FINAL=$eco5/bench_final ECO3_BENCH_BAD=$eco5/bench_bad)
  step ${name}_eco3_bench_final     - make eco3-bench-final "${bench[@]}"
  step ${name}_eco3_bench_bad       - make eco3-bench-bad "${bench[@]}"

  local bound=(AXI_RESET_DB=$top/10_final.odb AXI_RESET_SDC=$constraints/hase_gbx_func.sdc
               AXI_RESET_LANE_DIR=$partition/hase_lane AXI_RESET_OUT=$eco5/axi_reset_bound
               AXI_RESET_SETTINGS=$top_settings)
  step ${name}_axi_reset_bound      - make axi-reset-bound "${bound[@]}"
  step ${name}_axi_reset_bound_bad  - make axi-reset-bound-bad "${bound[@]}"
  step ${name}_gray_skew            - make gray-skew GRAY_SKEW_DB=$lane/10_final.odb \
    GRAY_SKEW_SDC=$lane_sdc GRAY_SKEW_OUT=$eco5/gray_skew
}

eco5_base()    { eco5_build base; }
eco5_speed()   { eco5_build speed; }
eco5_compact() { eco5_build compact; }
eco5_lp()      { eco5_build lp; }

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# The whole run takes the builds in two streams side by side, each with
# half of the sign-off threads. The low-power release follows release 1.4,
# whose power breakdown its own sets beside. Each stream leaves its lines
# and counts in the run's folder.
stream() {
  local name=$1
  shift
  results=()
  failed=0
  open=0
  local build
  for build in "$@"; do
    $build
  done
  printf '%s\n' "${results[@]}" > "$out/stream_$name.txt"
  echo "$failed $open" > "$out/stream_$name.count"
}

# Two streams side by side, each leaving its lines and counts in the run's
# folder
two_streams() {
  local first=$1 second=$2
  signoff_threads=7
  stream base $first > "$out/stream_base.log" 2>&1 &
  stream derivatives $second > "$out/stream_derivatives.log" 2>&1 &
  wait
  for name in base derivatives; do
    if [ ! -s "$out/stream_$name.count" ]; then
      results+=("stream $name      FAIL         no result")
      failed=$((failed + 1))
      continue
    fi
    mapfile -t -O "${#results[@]}" results < "$out/stream_$name.txt"
    read -r stream_failed stream_open < "$out/stream_$name.count"
    failed=$((failed + stream_failed))
    open=$((open + stream_open))
  done
  cat "$out/stream_base.log" "$out/stream_derivatives.log"
}

case "$grades" in
  all)     two_streams "eco5_base lp_layout eco5_lp" "speed_layout eco5_speed compact_layout eco5_compact" ;;
  shipped) two_streams "base_grade lp_grade" "speed_grade compact_grade" ;;
  speed)   speed_grade ;;
  compact) compact_grade ;;
  lp)      step power_breakdown - make eco4-power
           lp_grade ;;
  eco5-*)  eco5_build "${grades#eco5-}" ;;
esac
finish
