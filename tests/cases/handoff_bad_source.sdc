# ============================================================================
# handoff_bad_source.sdc : hand-off constraints that are not self-contained
# ============================================================================

create_clock -name clk_host -period 903.5 [get_ports {clk_host}]
set_propagated_clock [get_clocks {clk_host}]

source /opt/signoff/sdc.tcl
set host [at_mean_arrival clk_host]
set_input_delay {*}$host -max 225.875 [get_ports {host_valid}]
set_load $::env(PORT_LOAD) [get_ports {bist_done}]
