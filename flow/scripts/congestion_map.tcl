# ============================================================================
# congestion_map.tcl : global-route congestion of a level, as a table
# ============================================================================
# Runs in OpenROAD with its GUI off screen, whose routing heat map needs
# global routes of the same session, so the level's global-route DEF is
# routed again with the stage's layer adjustments.

source $::env(LEVEL_SETTINGS)

foreach lef $::env(CONGESTION_LEFS) {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach adjustment $layer_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -allow_congestion
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
