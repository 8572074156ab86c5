# ============================================================================
# eco_final.tcl : fillers and final database of an ECO
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
read_stage $results_dir/$::env(ECO_SOURCE).odb
set rules  $platform_dir/rcx_patterns.rules
set report $reports_dir/e3_final.rpt
set cells_before [eco_cells]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports_dir/10_final_drc.rpt
set markers [count_markers $reports_dir/10_final_drc.rpt]
set faults  [check_wiring]
set open    [eco_open_nets]
puts "router markers: $markers, wiring faults: $faults, nets without wire: [llength $open]"
if {$markers > 0 || [llength $open] > 0} {
  error "the routed level has $markers router markers and [llength $open] nets without wire"
}

write_stage 10_final

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
set slack_after [eco_slack]
set changes [eco_changes $cells_before [eco_cells]]
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
report_clock_skew
report_clock_skew -hold
report_stage 10_final
tee -file $report [list eco_clock_tables "final, extracted"]
tee -append -file $report [list eco_summary e3_final [list \
  "setup SS (ps)"          "" [lindex $slack_after 0] \
  "hold FF (ps)"           "" [lindex $slack_after 1] \
  "fillers placed"         "" $fillers \
  "other cells added"      "" [llength [dict get $changes added]] \
  "cells removed"          "" [llength [dict get $changes removed]] \
  "cells moved"            "" [llength [dict get $changes moved]] \
  "nets rerouted"          "" 0 \
  "router markers"         "" $markers \
  "wiring faults"          "" $faults]]
