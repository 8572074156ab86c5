# ============================================================================
# flat_timing_bad_port.sdc : top constraints with one starved partition input
# ============================================================================
# Times in ps.

source $::env(FLAT_BASE_SDC)

# Lane 1's host word bit 7 gets 50 ps from its top register, which no
# register, wire and buffer can meet.
set_max_delay 50 -through [get_pins {u_lane1/host_word[7]}]
