# ============================================================================
# eco3_modes.tcl : handshake paths of one layout in one mode
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
source [file dirname [info script]]/eco3_query.tcl
read_stage $::env(ECO3_DB)
set rules  $platform_dir/rcx_patterns.rules
set report $::env(ECO3_REPORT)

extract_parasitics -ext_model_file $rules -for_timing
set change [dict create stage2 [[eco3_instance {u_reset_axi.stage2_q*}] getName]]
tee -file $report [list eco_clock_tables $::env(ECO3_TITLE)]
tee -append -file $report [list eco3_paths $::env(ECO3_TITLE) $change]
