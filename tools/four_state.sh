#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state power-on and enable simulation
# ============================================================================
# tools/four_state.sh            run the bench on the RTL of design.json
# tools/four_state.sh --self-test  also run it on a copy with one reset
#                                  removed, which must fail
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOUR_STATE_OUT:-build/four_state}
bench=tests/cases/four_state_tb.sv
mkdir -p "$out"

# one run: RTL folder, log name; exit status 0 only for a clean pass
run_bench() {
  local rtl_root=$1
  local log=$2
  local list=$out/$(basename "$log" .log).f
  python3 -c 'import json, sys; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s|^|$rtl_root/|" >"$list"
  ls tb/models/*.sv >>"$list"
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
  echo "four-state: PASS ($(grep -m1 'port running' "$out/four_state.log" || true))"
else
  echo "four-state: FAIL, see $out/four_state.log"
  grep -m 10 -E 'Error|error|FAIL' "$out/four_state.log" || true
  exit 1
fi

[ "${1:-}" = "--self-test" ] || exit 0

# Lane control's flush of the partitions' host side loses its reset. It
# stays unknown until the first bring-up, which the bench must report.
bad=$(mktemp -d)
trap 'rm -rf "$bad"' EXIT
cp -r rtl "$bad/rtl"
sed -i '/^      host_flush_q    <= .1;$/d' "$bad/rtl/top/lane_control.sv"
if cmp -s rtl/top/lane_control.sv "$bad/rtl/top/lane_control.sv"; then
  echo "four-state self-test: the reset line was not found"
  exit 1
fi
if run_bench "$bad" "$out/four_state_bad.log"; then
  echo "four-state self-test: FAIL, the bench passed with the host flush unreset"
  exit 1
fi
echo "four-state self-test: PASS, the bench fails without the reset:"
grep -E '^(ERROR|FOUR-STATE)' "$out/four_state_bad.log" || true
