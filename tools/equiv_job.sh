#!/usr/bin/env bash
# ============================================================================
# equiv_job.sh : equivalence job of a netlist against the RTL
# ============================================================================
# Called by the Makefile with LEVEL, RTL_FILES, BLACKBOX, NETLIST, STAGES,
# WORK_DIR, ASAP7_LIB, NUM_THREADS and EQUIV_WALL_S set. SCAN=1 takes the scan
# outputs off both designs once the netlist holds chains.
set -euo pipefail

root=$(pwd)
scan=${SCAN:-0}

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Layout may swap any cell, flops too, to another threshold.
cell_libs=()
for vt in RVT LVT SLVT; do
  cell_libs+=(
    "$ASAP7_LIB/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
    "$ASAP7_LIB/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$ASAP7_LIB/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$ASAP7_LIB/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$ASAP7_LIB/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  )
done
macro_libs=(
  "$ASAP7_LIB/fakeregfile_64x64.lib"
  "$ASAP7_LIB/fakeregfile_128x64.lib"
)

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------
ref_options=(--top "$LEVEL" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
ref_options+=(--lib "$ASAP7_LIB/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for lib in "${macro_libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for module in $BLACKBOX; do
  ref_options+=(--blackbox "$module")
done
if [ "$scan" = 1 ]; then
  ref_options+=(--remove-port scan_out)
fi

rtl_paths=()
for file in $RTL_FILES; do
  rtl_paths+=("$root/$file")
done
gatesyn ref "${ref_options[@]}" "${rtl_paths[@]}"

# ----------------------------------------------------------------------------
# Candidate netlist and hints
# ----------------------------------------------------------------------------
cp "$root/$NETLIST" "$work/in/net.v"
if [ "$scan" = 1 ]; then
  python3 - "$work/in/net.v" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;', r'wire\1 scan_out;', text, count=1)
text = re.sub(r'(\bmodule\s+\S+\s*\()([^;]*?)\);',
              lambda m: m.group(1) + re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', m.group(2)) + ');',
              text, count=1)
open(path, 'w').write(text)
EOF
fi

# Layout netlists hold taps and fill, which have no function.
physical=""
if [ "$scan" = 1 ]; then
  physical="ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
fi

hints=""
if [ -d "$root/$STAGES" ]; then
  cp -r "$root/$STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
quoted_libs=""
for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do
  quoted_libs+="${quoted_libs:+, }'$lib'"
done

clocks="'clk_host', 'clk_line'"
if [ "$LEVEL" = hase_gbx ]; then
  clocks+=", 'clk_axi'"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [$quoted_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
$physical
$hints
report_json: 'report.json'
log_file: 'equiv.log'
threads: $NUM_THREADS
budget_wall_s: $EQUIV_WALL_S
EOF

# ----------------------------------------------------------------------------
# Run; only exit 0 is a pass
# ----------------------------------------------------------------------------
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: PASS ($LEVEL)" ;;
  1) echo "equivalence: FAIL, not equivalent ($LEVEL)" ;;
  2) echo "equivalence: FAIL, no answer ($LEVEL)" ;;
  *) echo "equivalence: FAIL, exit $status ($LEVEL)" ;;
esac
exit $status
