# ============================================================================
# place_detail.tcl : legal placement and its timing
# ============================================================================

source [file dirname [info script]]/common.tcl
read_stage $results_dir/4_place_global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
improve_placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place_detail
write_stage 5_place_detail
