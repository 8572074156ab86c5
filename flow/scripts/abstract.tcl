# ============================================================================
# abstract.tcl : LEF abstract and one corner's timing view
# ============================================================================

# The views come from the routed level, so its clocks are propagated and
# carry the tree's insertion delay into every arc.
set clock_tree_built 1
source [file dirname [info script]]/common.tcl
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  error "timing views are written from constraints without driving cells (SDC_NO_DRIVERS)"
}
read_stage $results_dir/$::env(ABSTRACT_SOURCE).odb

set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir
set corner [string tolower $lib_corner]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
# The session holds this corner's libraries alone, and the constraints were
# read without driving cells, so no view carries another corner's
# clock-to-output or the input driver's delay.
if {[llength [get_lib_cells */BUFx2_ASAP7_75t_R]] != 1} {
  error "the session must hold one corner's libraries"
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name ${design_name}_$corner $abstract_dir/${design_name}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the partition uses is blocked over its whole outline. The
# signal pins stay on its edges, and its supply pins are its top straps.
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design_name.lef
}
