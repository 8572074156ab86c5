# ============================================================================
# route_repair.tcl : repair rounds on extracted wires after detailed routing
# ============================================================================
# Sourced by the detailed-routing stage, which sets the margins, the
# extraction rules and the marker report. Each round extracts, repairs at
# both corners and routes the changed nets again, and a round that loses is
# taken back. Slews are repaired with a margin, because sign-off's own
# extraction reads them up to a tenth higher than the flow's.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -design_args [list -slew_margin $repair_slew_margin] \
  -route_args [list -output_drc $reports_dir/8_route_drc.rpt]
