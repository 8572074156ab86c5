# ============================================================================
# fill.tcl : filler cells in every row
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
read_stage $results_dir/8_1_eco.odb

# Taps stay where they are and the fillers close every gap beside them, so
# each row is whole from end to end.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 9_fill
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 9_fill
