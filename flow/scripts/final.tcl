# ============================================================================
# final.tcl : routed database, DEF and netlist, and their timing
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
read_stage $results_dir/9_fill.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
detailed_route -check_only -output_drc $reports_dir/10_final_drc.rpt
set markers [count_markers $reports_dir/10_final_drc.rpt]
puts "router markers: $markers"
if {$markers > 0} {
  error "the routed level has $markers router markers"
}

write_stage 10_final

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_clock_skew
report_clock_skew -hold
report_stage 10_final
