# ============================================================================
# handoff_bad_port.sdc : hand-off constraints naming a port that is absent
# ============================================================================

create_clock -name clk_host -period 903.5000 [get_ports {clk_host}]
set_clock_uncertainty -setup 25.0000 clk_host
set_clock_uncertainty -hold 8.0000 clk_host
set_propagated_clock [get_clocks {clk_host}]
set_input_delay 225.8750 -clock [get_clocks {clk_host}] -max [get_ports {host_valid}]
set_input_delay 225.8750 -clock [get_clocks {clk_host}] -max [get_ports {host_wrod[0]}]
set_load -pin_load 5.0000 [get_ports {bist_done}]
