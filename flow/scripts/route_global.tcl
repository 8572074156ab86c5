# ============================================================================
# route_global.tcl : global routes, their congestion and timing
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
read_stage $results_dir/6_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# The lower layers are held back most, because the cells' pins and the
# rails crowd them, and overflow is not accepted.
foreach adjustment $layer_adjustments {
  lassign $adjustment layer share
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports_dir/7_congestion.rpt -congestion_iterations 100 -verbose

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------
# Slews keep a margin, since extraction later reads them higher. The scan
# enables are constant in either mode, which hides their trees' slews from
# repair, so their constants are lifted while limits are repaired.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
foreach port {scan_en scan_mode} {
  if {[llength [get_ports -quiet $port]] > 0} {
    unset_case_analysis [get_ports $port]
  }
}
repair_design -slew_margin $repair_slew_margin
read_constraints
pad_clock_cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports_dir/7_congestion.rpt -congestion_iterations 100 -verbose

estimate_parasitics -global_routing
report_clock_skew
report_stage 7_route_global
write_stage 7_route_global
write_guides $results_dir/7_route_global.guide
