#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a level's netlist
# ============================================================================
# bash tools/scan_shift.sh LEVEL NETLIST CHAINS [PARTITION_NETLIST PARTITION_CHAINS]
# bash tools/scan_shift.sh --bad LEVEL ...  the same on a copy of NETLIST
#                                           with one scan input moved, which
#                                           must fail
# SCAN_SPARES=PREFIX names the spare flip-flops, which join no chain.
set -euo pipefail
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
if [ $# -ne 3 ] && [ $# -ne 5 ]; then
  echo "usage: $0 [--bad] LEVEL NETLIST CHAINS [PARTITION_NETLIST PARTITION_CHAINS]"
  exit 1
fi
level=$1
netlist=$2
chains=$3
partition_netlist=${4:-}
partition_chains=${5:-}

for input in "$netlist" "$chains" $partition_netlist $partition_chains; do
  if [ ! -f "$input" ]; then
    echo "scan shift: FAIL, $input is missing"
    exit 1
  fi
done

out=${SCAN_SHIFT_OUT:-build/scan_shift/$level}
threads=${SCAN_SHIFT_THREADS:-4}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has models of its RVT cells only. The LVT and SLVT cells behave
# alike, so each flavor gets a renamed copy of them. The models of plain
# flops rewritten for two-state tools are left out, since they repeat cells.
cells=$(dirname "$out")/cells
if [ ! -d "$cells" ]; then
  staging=$(mktemp -d "$cells.XXXXXX")
  for flavor in R L SL; do
    for model in "$kit_models"/asap7sc7p5t_*.v "$kit_models"/empty.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" >"$staging/${flavor}_$(basename "$model")"
    done
  done
  mv -T "$staging" "$cells" 2>/dev/null || rm -rf "$staging"
fi

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Arguments: the level's netlist and the run's name. Exit status 0 only for
# a clean pass.
run_shift() {
  local design=$1
  local name=$2
  local bench=$out/${name}_tb.sv
  local list=$out/$name.f
  local log=$out/$name.log
  local partition_options=()
  if [ -n "$partition_netlist" ]; then
    partition_options=(--partition-netlist "$partition_netlist" --partition-chains "$partition_chains")
  fi
  local spare_options=()
  if [ -n "${SCAN_SPARES:-}" ]; then
    spare_options=(--spares "$SCAN_SPARES")
  fi
  python3 tools/scan_shift_bench.py --netlist "$design" --top "$level" --chains "$chains" \
    "${partition_options[@]}" "${spare_options[@]}" --bench "$bench" | tee "$log" || return 1

  {
    ls "$cells"/*.v
    ls tb/models/fakeregfile_*.sv
    [ -z "$partition_netlist" ] || echo "$partition_netlist"
    echo "$design"
    echo "$bench"
  } >"$list"

  local status=0
  local start=$SECONDS
  poppy sim -f "$list" --top scan_shift_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    -nospecify --timescale 1ns/1ps --cache "$out/cache" >>"$log" 2>&1 || status=$?
  echo "simulation: $((SECONDS - start)) s, exit status $status" >>"$log"
  grep -E '^(PASS|FAIL) .*scan_in\[' "$log" | sort -t '[' -k 2,2n || true
  grep -E '^  .*: bit ' "$log" | head -n 12 || true
  grep -E 'SCAN SHIFT|[Ee]rror' "$log" | head -n 20 || true
  [ "$status" -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$log"
}

if [ "$bad" -eq 0 ]; then
  echo "scan shift of $netlist${partition_netlist:+ with $partition_netlist in each partition}"
  if run_shift "$netlist" scan_shift; then
    echo "scan shift: PASS, see $out/scan_shift.log"
    exit 0
  fi
  echo "scan shift: FAIL, see $out/scan_shift.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The first listed chain loses one stage, so the shift must fail on that
# chain with a length one short.
broken=$(mktemp -d)
trap 'rm -rf "$broken"' EXIT
python3 tools/scan_shift_bench.py --netlist "$netlist" --top "$level" --chains "$chains" \
  --break "$broken/$(basename "$netlist")" | tee "$out/scan_shift_bad.moved"
first_bit=$(awk '$1 == "chain" { print $2; exit }' "$chains")
first_length=$(awk '$1 == "chain" { print $8; exit }' "$chains")

echo "scan shift of a copy of $netlist with one scan input moved"
if run_shift "$broken/$(basename "$netlist")" scan_shift_bad; then
  echo "scan shift self-test: FAIL, the broken chain passed"
  exit 1
fi
if ! grep -qE "^FAIL chain $first_bit on .*shifted through in $((first_length - 1)) cycles" "$out/scan_shift_bad.log"; then
  echo "scan shift self-test: FAIL, the run failed but not on chain $first_bit at length $((first_length - 1))"
  exit 1
fi
echo "scan shift self-test: PASS, the moved scan input was found"
