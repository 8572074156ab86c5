#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state power-on and enable simulation
# ============================================================================
# tools/four_state.sh            run the bench on the RTL of design.json
# tools/four_state.sh --self-test  also run it on a copy with one reset
#                                  removed, which must fail
set -euo pipefail
cd "$(dirname "$0")/.."

# FOUR_STATE_DESIGN names another design description, such as that of a
# patched source copy.
design=${FOUR_STATE_DESIGN:-design.json}
out=${FOUR_STATE_OUT:-build/four_state}
bench=tests/cases/four_state_tb.sv
mkdir -p "$out"

if [ ! -f "$design" ]; then
  echo "four-state: FAIL, $design is missing"
  exit 1
fi
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# The memory and clock-gate models come from the tree that holds the design
# description, so that a patched copy is simulated with its own models.
models=$(dirname "$design")/tb/models

# one run: folder that holds the design's files, log name; exit status 0
# only for a clean pass
run_bench() {
  local root=$1
  local log=$2
  local list=$out/$(basename "$log" .log).f
  sed "s|^|$root/|" <<<"$files" >"$list"
  ls "$models"/*.sv >>"$list"
  echo "$bench" >>"$list"
  local status=0
  poppy sim -f "$list" --top four_state_tb --seed 1 --threads 1 --timescale 1ns/1ps \
    --cache "$out/cache" >"$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^FOUR-STATE PASS' "$log"; then
    return 0
  fi
  return 1
}

if run_bench . "$out/four_state.log"; then
  echo "four-state: PASS on $design ($(grep -m1 'port running' "$out/four_state.log" || true))"
else
  echo "four-state: FAIL on $design, see $out/four_state.log"
  grep -m 10 -E 'Error|error|FAIL' "$out/four_state.log" || true
  exit 1
fi

[ "${1:-}" = "--self-test" ] || exit 0

# Lane control's flush of the partitions' host side loses its reset. It
# stays unknown until the first bring-up, which the bench must report.
bad=$(mktemp -d)
trap 'rm -rf "$bad"' EXIT
for file in $files; do
  cp --parents "$file" "$bad"
done
control=$(grep -m 1 'rtl/top/lane_control\.sv$' <<<"$files" || true)
if [ -z "$control" ]; then
  echo "four-state self-test: $design names no rtl/top/lane_control.sv"
  exit 1
fi
sed -i '/^      host_flush_q    <= .1;$/d' "$bad/$control"
if cmp -s "$control" "$bad/$control"; then
  echo "four-state self-test: the reset line was not found"
  exit 1
fi
if run_bench "$bad" "$out/four_state_bad.log"; then
  echo "four-state self-test: FAIL, the bench passed with the host flush unreset"
  exit 1
fi
echo "four-state self-test: PASS, the bench fails without the reset:"
grep -E '^(ERROR|FOUR-STATE)' "$out/four_state_bad.log" || true
