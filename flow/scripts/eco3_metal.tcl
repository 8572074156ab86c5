# ============================================================================
# eco3_metal.tcl : port_live pin moved and rewired in metal
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
source [file dirname [info script]]/eco3_query.tcl
read_stage $::env(ECO3_BASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage  m1_metal
set report $reports_dir/$stage.rpt
set rules  $platform_dir/rcx_patterns.rules
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
set slack_before [eco_slack]
set cells_before [eco_cells]
set change [eco3_find]
tee -file $report [list eco3_print $change]
tee -append -file $report [list eco_clock_tables "released layout, extracted"]
tee -append -file $report [list eco3_paths "released layout, extracted" $change]

# Every cell stays where it is, fill included.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ----------------------------------------------------------------------------
# Pin moved, both nets routed again
# ----------------------------------------------------------------------------
set nets [list [dict get $change old] [dict get $change new]]
global_route -start_incremental
eco3_move $change
set unrouted [eco_unroute $nets]
global_route -end_incremental
detailed_route -output_drc $reports_dir/${stage}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
detailed_route -check_only -output_drc $reports_dir/${stage}_drc.rpt
set markers [count_markers $reports_dir/${stage}_drc.rpt]
set open [eco_open_nets]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_stage $stage
eco_write_names $results_dir/$stage.nets $nets

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
set slack_after [eco_slack]
set changes [eco_changes $cells_before [eco_cells]]
tee -append -file $report [list eco_clock_tables "pin moved, extracted"]
tee -append -file $report [list eco3_paths "pin moved, extracted" $change]
tee -append -file $report [list eco_summary $stage [list \
  "setup SS (ps)"          [lindex $slack_before 0] [lindex $slack_after 0] \
  "hold FF (ps)"           [lindex $slack_before 1] [lindex $slack_after 1] \
  "pins moved"             "" 1 \
  "nets rewired"           "" $unrouted \
  "cells added"            "" [llength [dict get $changes added]] \
  "cells removed"          "" [llength [dict get $changes removed]] \
  "cells moved"            "" [llength [dict get $changes moved]] \
  "cells resized"          "" [llength [dict get $changes resized]] \
  "router markers"         "" $markers \
  "nets without wire"      "" [llength $open]]]
if {$markers > 0 || [llength $open] > 0} {
  error "$markers router markers and [llength $open] nets without wire are left"
}
foreach kind {added removed moved resized} {
  if {[llength [dict get $changes $kind]] > 0} {
    error "[llength [dict get $changes $kind]] cells were $kind"
  }
}
