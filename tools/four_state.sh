#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state power-on and enable simulation
# ============================================================================
# tools/four_state.sh            run the bench on the RTL of design.json
# tools/four_state.sh --self-test  also run it on a copy with one reset
#                                  removed, which must fail
# FOUR_STATE_NETLISTS="PARTITION.v TOP.v" runs the bench on the final
# netlists, spares included, with the kit's cell models; its self-test wires
# an unclocked spare flip-flop to a partition's control input, which must
# fail.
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

netlists=${FOUR_STATE_NETLISTS:-}
for netlist in $netlists; do
  if [ ! -f "$netlist" ]; then
    echo "four-state: FAIL, $netlist is missing"
    exit 1
  fi
done

# The kit has models of its RVT cells only. The LVT and SLVT cells behave
# alike, so each flavor gets a renamed copy of them.
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$out/cells
if [ -n "$netlists" ] && [ ! -d "$cells" ]; then
  staging=$(mktemp -d "$cells.XXXXXX")
  for flavor in R L SL; do
    for model in "$kit_models"/asap7sc7p5t_*.v "$kit_models"/empty.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" >"$staging/${flavor}_$(basename "$model")"
    done
  done
  mv -T "$staging" "$cells" 2>/dev/null || rm -rf "$staging"
fi

# one run: folder that holds the design's files, log name and, on netlists,
# the netlists; exit status 0 only for a clean pass
run_bench() {
  local root=$1
  local log=$2
  shift 2
  local list=$out/$(basename "$log" .log).f
  if [ $# -gt 0 ]; then
    # the package that the bench imports, the cells, the memories, the netlists
    grep '_pkg\.sv$' <<<"$files" >"$list"
    ls "$cells"/*.v "$models"/fakeregfile_*.sv >>"$list"
    printf '%s\n' "$@" >>"$list"
  else
    sed "s|^|$root/|" <<<"$files" >"$list"
    ls "$models"/*.sv >>"$list"
  fi
  echo "$bench" >>"$list"
  local status=0
  poppy sim -f "$list" --top four_state_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    --timescale 1ns/1ps --cache "$out/cache_$(basename "$log" .log)" >"$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^FOUR-STATE PASS' "$log"; then
    return 0
  fi
  return 1
}

if [ -n "$netlists" ]; then
  threads=${FOUR_STATE_THREADS:-4}
  # shellcheck disable=SC2086
  if run_bench . "$out/four_state_netlists.log" $netlists; then
    echo "four-state: PASS on the final netlists $netlists ($(grep -m1 'port running' "$out/four_state_netlists.log" || true))"
  else
    echo "four-state: FAIL on the final netlists $netlists, see $out/four_state_netlists.log"
    grep -m 10 -E 'Error|error|FAIL' "$out/four_state_netlists.log" || true
    exit 1
  fi
  [ "${1:-}" = "--self-test" ] || exit 0
  read -r partition_netlist top_netlist <<<"$netlists"
  bad_top=$out/bad/$(basename "$top_netlist")
  mkdir -p "$out/bad"
  python3 scripts/four_state_bad_netlist.py --netlist "$top_netlist" --out "$bad_top" || exit 1
  if run_bench . "$out/four_state_netlists_bad.log" "$partition_netlist" "$bad_top"; then
    echo "four-state self-test: FAIL, the bench passed with a spare flip-flop on a partition input"
    exit 1
  fi
  if ! grep -q '^ERROR: .*u_lane0\.ctl_host_flush is X' "$out/four_state_netlists_bad.log"; then
    echo "four-state self-test: FAIL, the bench failed, but not on u_lane0.ctl_host_flush"
    exit 1
  fi
  echo "four-state self-test: PASS, the bench fails with a spare flip-flop on a partition input:"
  grep -m 3 -E '^(ERROR|FOUR-STATE)' "$out/four_state_netlists_bad.log" || true
  grep -E '^FOUR-STATE' "$out/four_state_netlists_bad.log" || true
  exit 0
fi

threads=1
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
