# ============================================================================
# spef.tcl : extracted wires and netlist of a routed level
# ============================================================================

set_thread_count $::env(NUM_THREADS)
read_db $::env(SPEF_SOURCE)

# The netlist is written from the same database as the wires, so that both
# name the same cells even while the level's layout is being rerun.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef    $::env(SPEF_FILE)
write_verilog $::env(SPEF_NETLIST)
