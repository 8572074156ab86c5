# ============================================================================
# route_detail.tcl : detailed routes, their check and timing
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
read_stage $results_dir/7_route_global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $results_dir/7_route_global.guide
set rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports_dir/8_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The router tool's own repair rounds, from the script that the tools'
# make file names
source $::env(ROUTED_REPAIR_SCRIPT)

detailed_route -check_only -output_drc $reports_dir/8_route_drc.rpt
puts "router markers: [count_markers $reports_dir/8_route_drc.rpt]"

# Extraction drops the router's patches, so the stage is written first.
write_stage 8_route_detail
extract_parasitics -ext_model_file $rules -for_timing
report_clock_skew
report_stage 8_route_detail
