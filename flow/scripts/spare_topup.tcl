# ============================================================================
# spare_topup.tcl : spare groups for cells the repairs put out of reach
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
source [file dirname [info script]]/spare_cells.tcl
read_stage $results_dir/[expr {[info exists ::env(SPARE_TOPUP_SOURCE)] ? $::env(SPARE_TOPUP_SOURCE) : {8_route_detail}}].odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage 8_0_spares
set block [ord::get_db_block]

# Every routed cell keeps its place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
lassign [place_spare_groups $::env(SPARE_SITES)] cells nets
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $reports_dir/${stage}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
detailed_route -check_only -output_drc $reports_dir/${stage}_drc.rpt
set markers [count_markers $reports_dir/${stage}_drc.rpt]
set open [eco_open_nets]
puts "spares added: [llength $cells] cells, [llength $nets] tie nets, router markers $markers, nets without wire [llength $open]"
if {$markers > 0 || [llength $open] > 0} {
  error "$markers router markers and [llength $open] nets without wire are left"
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_stage $stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage $stage
