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

# Spare groups on the free sites of the legal rows
if {[info exists ::env(SPARE_SITES_COMMAND)] && $::env(SPARE_SITES_COMMAND) ne ""} {
  source [file dirname [info script]]/spare_cells.tcl
  set open_def $results_dir/5_place_detail_open.def
  set sites    $results_dir/5_place_detail_spares.tsv
  write_def $open_def
  puts [exec {*}$::env(SPARE_SITES_COMMAND) --def $open_def --out $sites \
          --report $reports_dir/5_place_detail_spares.rpt 2>@1]
  place_spare_groups $sites
  check_placement -verbose
}

estimate_parasitics -placement
report_stage 5_place_detail
write_stage 5_place_detail
