# ============================================================================
# eco3_plan.tcl : AXI reset change found and timed on the top
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
source [file dirname [info script]]/eco3_query.tcl
read_stage $::env(ECO3_BASE)
set report $reports_dir/eco3_plan.rpt
set rules  $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
set change [eco3_find]
tee -file $report [list eco3_print $change]

# ----------------------------------------------------------------------------
# Released paths, extracted
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
tee -append -file $report [list eco3_paths "released layout, extracted wires" $change]

# ----------------------------------------------------------------------------
# New paths, wires estimated from placement
# ----------------------------------------------------------------------------
# The new branch has no wire yet, so every net is estimated from the
# placement, before and after the pin moves, and the estimate is judged
# against the extracted figures of the paths that it leaves alone.
estimate_parasitics -placement
tee -append -file $report [list eco3_paths "released layout, estimated wires" $change]
eco3_move $change
estimate_parasitics -placement
tee -append -file $report [list eco3_paths "pin moved, estimated wires" $change]
