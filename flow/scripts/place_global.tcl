# ============================================================================
# place_global.tcl : timing-driven global placement and port buffers
# ============================================================================

source [file dirname [info script]]/common.tcl
read_stage $results_dir/3_scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every endpoint must be timed and every register clocked before placement
# is driven by timing.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "the constraints leave paths untimed"
}

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Only endpoints that miss setup are touched, so a level that meets timing
# after the electrical repair is left as it is.
estimate_parasitics -placement
repair_timing -setup {*}[expr {[info exists place_repair_options] ? $place_repair_options : {}}]

estimate_parasitics -placement
report_stage 4_place_global
write_stage 4_place_global
