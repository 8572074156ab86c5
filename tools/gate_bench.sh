#!/usr/bin/env bash
# ============================================================================
# gate_bench.sh : testbench run on the final netlists
# ============================================================================
# bash tools/gate_bench.sh [options] NAME PLUSARGS...
#   --out DIR         logs and activity (build/gate_bench)
#   --design FILE     design description that names the bench (design.json)
#   --models DIR      the two register file models (tb/models beside FILE)
#   --netlist FILE    a netlist, in order, partition before top
#   --activity FILE   also write net activity (SAIF) of the window below
#   --from WHEN       window start: a time in ns, or the name of a FIGURE
#   --to WHEN         window end: a time in ns, a FIGURE name, or end
#   --length NS       window of this length, ending at --to
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/gate_bench
design=design.json
models=
netlists=()
activity=
from=
to=
length=
while [ $# -gt 0 ]; do
  case $1 in
    --out)      out=$2; shift 2 ;;
    --design)   design=$2; shift 2 ;;
    --models)   models=$2; shift 2 ;;
    --netlist)  netlists+=("$2"); shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --from)     from=$2; shift 2 ;;
    --to)       to=$2; shift 2 ;;
    --length)   length=$2; shift 2 ;;
    -*)         echo "gate bench: FAIL, unknown option $1"; exit 1 ;;
    *)          break ;;
  esac
done
if [ $# -lt 1 ] || [ ${#netlists[@]} -eq 0 ]; then
  echo "usage: $0 [--out DIR] [--design FILE] [--models DIR] --netlist FILE... [--activity FILE --from WHEN --to WHEN | --length NS] NAME PLUSARGS..."
  exit 1
fi
name=$1
shift
plusargs=("$@")

threads=${GATE_BENCH_THREADS:-4}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
if [ ! -f "$design" ]; then
  echo "gate bench: FAIL, $design is missing"
  exit 1
fi
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
timescale=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' "$design")
ticks_per_ns=$(python3 -c 'import re, sys
units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
number, unit = re.fullmatch(r"(\d+)\s*(\w+)", sys.argv[1].split("/")[1].strip()).groups()
print(round(1 / (int(number) * units[unit])))' "$timescale")
mkdir -p "$out"

# Unless given, the memory models come from the tree that holds the design
# description, so that a patched copy is simulated with its own.
models=${models:-$(dirname "$design")/tb/models}

for input in "${netlists[@]}" $bench_files "$models"/fakeregfile_64x64.sv "$models"/fakeregfile_128x64.sv; do
  if [ ! -f "$input" ]; then
    echo "gate bench: FAIL, $input is missing"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Renamed copies of the kit's RVT models for the LVT and SLVT cells, as for
# the scan shift. The plain flop models for two-state tools repeat cells and
# are left out.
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

# the compiled images take some 400 MB a run, and building them is quick
cache=$out/cache.$name
trap 'rm -rf "$cache"' EXIT

list=$out/$name.f
{
  ls "$cells"/*.v
  printf '%s\n' "$models"/fakeregfile_64x64.sv "$models"/fakeregfile_128x64.sv
  printf '%s\n' "${netlists[@]}"
  printf '%s\n' $bench_files
} >"$list"

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# The kit's models set 1ns/10ps, which would round the bench's clocks, so
# every file is held to the bench's own timescale. Times of the simulator's
# options are in ticks of its precision.
run_bench() {
  local log=$1
  shift
  local status=0
  local start=$SECONDS
  poppy sim -f "$list" --top hase_gbx_tb --seed 1 --threads "$threads" --build-threads "$threads" \
    -nospecify --timescale-override "$timescale" --cache "$cache" --status "$log.status" --status-ended \
    "$@" "${plusargs[@]}" >"$log" 2>&1 || status=$?
  echo "simulation: $((SECONDS - start)) s, exit status $status" >>"$log"
  return $status
}

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
# It must pass, and gives the figures and the end time for the window.
log=$out/$name.log
echo "gate bench $name: ${plusargs[*]} on ${netlists[*]}"
if ! run_bench "$log" || ! grep -q '^finish ' "$log.status" || [ "$(grep -v '^simulation: ' "$log" | tail -n 1)" != "BENCH PASS" ] \
    || grep -q 'BENCH FAIL' "$log"; then
  echo "gate bench $name: FAIL, see $log"
  grep -E 'BENCH FAIL|[Ee]rror' "$log" | head -n 10 || true
  exit 1
fi
grep -E '^FIGURE |^simulation: ' "$log" || true
echo "gate bench $name: PASS"
[ -n "$activity" ] || exit 0

# ----------------------------------------------------------------------------
# Activity window
# ----------------------------------------------------------------------------
end_tick=$(awk '$1 == "finish" { print $2 }' "$log.status")

window_tick() {
  local when=$1
  if [ "$when" = "end" ]; then
    echo "$end_tick"
  elif [[ $when =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    awk -v ns="$when" -v ticks="$ticks_per_ns" 'BEGIN { printf "%.0f\n", ns * ticks }'
  else
    local value
    value=$(awk -v figure="$when" '$1 == "FIGURE" && $2 == figure { print $3 }' "$log" | tail -n 1)
    if [ -z "$value" ]; then
      echo "gate bench $name: FAIL, the run printed no FIGURE $when" >&2
      return 1
    fi
    awk -v ns="$value" -v ticks="$ticks_per_ns" 'BEGIN { printf "%.0f\n", ns * ticks }'
  fi
}

to_tick=$(window_tick "${to:?--to is needed with --activity}")
if [ -n "$length" ]; then
  from_tick=$(awk -v to="$to_tick" -v ns="$length" -v ticks="$ticks_per_ns" 'BEGIN { printf "%.0f\n", to - ns * ticks }')
else
  from_tick=$(window_tick "${from:?--from or --length is needed with --activity}")
fi
if [ "$from_tick" -le 0 ] || [ "$from_tick" -ge "$to_tick" ] || [ "$to_tick" -gt "$end_tick" ]; then
  echo "gate bench $name: FAIL, window $from_tick to $to_tick ticks does not lie in the run (0 to $end_tick)"
  exit 1
fi

# The same run again, stopped at the window's end. Up to there it must
# print what the whole run printed.
window_log=$out/${name}_window.log
run_bench "$window_log" --activity "$activity" --activity-scope hase_gbx_tb.dut \
  --activity-from "$from_tick" -timeout "$to_tick" || true
# A window to the end stops at the bench's own finish.
read -r stop_kind stop_tick < <(tail -n 1 "$window_log.status")
if ! { [ "$stop_kind" = "timeout" ] && [ "$stop_tick" -gt "$from_tick" ] && [ "$stop_tick" -le "$to_tick" ]; } \
    && ! { [ "$to" = "end" ] && [ "$stop_kind" = "finish" ] && [ "$stop_tick" = "$end_tick" ]; }; then
  echo "gate bench $name: FAIL, the window run stopped with '$stop_kind $stop_tick', not at $to_tick, see $window_log"
  exit 1
fi
grep -v '^simulation: ' "$window_log" >"$window_log.printed"
if ! head -n "$(wc -l <"$window_log.printed")" "$log" | cmp -s - "$window_log.printed"; then
  echo "gate bench $name: FAIL, the window run differs from the whole run, see $window_log"
  exit 1
fi
if [ ! -s "$activity" ]; then
  echo "gate bench $name: FAIL, no activity written"
  exit 1
fi
awk -v from="$from_tick" -v to="$to_tick" -v ticks="$ticks_per_ns" 'BEGIN { printf "%.3f %.3f\n", from / ticks, to / ticks }' \
  >"$out/$name.window"
echo "gate bench $name: activity from $(awk '{ print $1 " to " $2 }' "$out/$name.window") ns in $activity," \
  "$(grep '^simulation: ' "$window_log")"
