#!/usr/bin/env bash
# ============================================================================
# signoff.sh : every level to GDS, its sign-off and the own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

unset LEVEL NUM_THREADS PLATFORM_DIR NETLIST SDC_FILE RESULTS_DIR REPORTS_DIR BUILD_DIR LEVEL_SETTINGS
unset MAKEFLAGS MAKELEVEL MFLAGS

# The thread counts are pinned, so that a run repeats exactly.
layout_threads=8
signoff_threads=8

# SIGNOFF_RECORD=1 renews the sign-off figures in runs/signoff.csv.
record=${SIGNOFF_RECORD:-}

out=build/signoff_all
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
# Layout
# ----------------------------------------------------------------------------
# The partition first, with its views, then the top, which reads them. A
# level that does not reach GDS ends the run.
step layout_hase_lane - make final LEVEL=hase_lane NUM_THREADS=$layout_threads || finish
step views_hase_lane  - make abstract LEVEL=hase_lane NUM_THREADS=$layout_threads || finish
step layout_hase_gbx  - make final LEVEL=hase_gbx NUM_THREADS=$layout_threads || finish

# ----------------------------------------------------------------------------
# Sign-off, partition first
# ----------------------------------------------------------------------------
signoff_step signoff_hase_lane signoff/hase_lane.toml build/hase_lane/signoff
signoff_step signoff_hase_gbx  signoff/hase_gbx.toml  build/hase_gbx/signoff

# ----------------------------------------------------------------------------
# Own checks on the same layouts
# ----------------------------------------------------------------------------
step scan_shift_hase_lane - make scan-shift LEVEL=hase_lane
step scan_shift_hase_gbx  - make scan-shift LEVEL=hase_gbx
step four_state           - make four-state
step flat_timing          - make flat-timing
step flat_ir              - make flat-ir
step power_activity       virus_activity make power-activity
step counts               - make counts
step targets_hase_lane    - make check-floorplan LEVEL=hase_lane
step targets_hase_gbx     - make check-floorplan LEVEL=hase_gbx
step mbist_final          - make mbist-final

finish
