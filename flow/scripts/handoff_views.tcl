# ============================================================================
# handoff_views.tcl : one corner's hand-off views of a routed level
# ============================================================================

# The routed level's clocks are propagated, as in its final stage.
set clock_tree_built 1
source [file dirname [info script]]/common.tcl
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  error "timing views are written from constraints without driving cells (SDC_NO_DRIVERS)"
}

set source_db   $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF_LEVEL_DIR)
set rules_file  $::env(HANDOFF_RULES)
set corner      [string tolower $lib_corner]

foreach path [list $source_db $rules_file] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}
read_stage $source_db
file mkdir $handoff_dir

# A view that mixed corners would carry the slow clock-to-output into the
# fast model.
if {[llength [get_lib_cells */BUFx2_ASAP7_75t_R]] != 1} {
  error "the session must hold one corner's libraries"
}

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules_file -for_timing
write_spef $handoff_dir/${design_name}_$corner.spef
write_timing_model -library_name ${design_name}_$corner $handoff_dir/${design_name}_$corner.lib

# ----------------------------------------------------------------------------
# Netlist and abstract
# ----------------------------------------------------------------------------
# Written once, from the session of the first corner, so that they name the
# same cells as its SPEF. Fill and tap cells have no timing view, so the
# netlist for timing and simulation leaves them out, and the physical one
# keeps them with the supply connections.
if {[info exists ::env(HANDOFF_LAYOUT_VIEWS)] && $::env(HANDOFF_LAYOUT_VIEWS)} {
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff_dir/$design_name.v
  write_verilog -include_pwr_gnd $handoff_dir/${design_name}_physical.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
}
