# ============================================================================
# flat_timing_bad_exception.sdc : partition constraints with a lost crossing
# ============================================================================
# Times in ps.

source $::env(FLAT_BASE_SDC)

set read_pointer      [get_cells u_eb_read.gray_pointer_q*]
set read_pointer_sync [get_cells u_eb_write.u_pointer_sync*.stage1_q*]

# Gray read pointer, line to host, under names that the netlist lacks
set_max_delay 846.2 -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
# Gray read pointer, no hold check across the unrelated clocks
set_false_path -hold -from $read_pointer -to $read_pointer_sync
