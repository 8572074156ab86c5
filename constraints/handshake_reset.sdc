# ============================================================================
# handshake_reset.sdc : AXI handshake fall at the AXI reset
# ============================================================================
# Times in ps. Read after hase_gbx_func.sdc, in a session with clear arcs on.
#
# This bound stays out of the functional constraints. Sign-off times with
# clear arcs off, where no path runs from rst_axi_n to these outputs, and its
# exceptions check fails an exception that matches nothing.

# ============================================================================
# clk_axi: AXI4-Lite handshake
# ============================================================================
set handshake_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}]

# Latest fall after the pin at SS
set handshake_reset_bound 394

# A path delay that ends at an output takes the port's external delay off
# its bound, and the clk_axi budget is longer than the bound itself. The
# budgets of the five ports are removed here, so their clocked paths go
# unchecked in a session that reads this file.
unset_output_delay -clock clk_axi $handshake_outputs

# Assertion of rst_axi_n to the fall of each output, through the clear arc
# of the handshake outputs' own synchronizer and their gates. Each output
# gate also takes the register domain's synchronized reset, whose net
# reaches every register of the domain, but a gate's output falls with the
# first of its inputs to fall, so only the path through the outputs'
# synchronizer is bounded. Only the fall is bounded, because the rise after
# the release is clocked data. Neither end has a clock once the external
# delays are gone, so no clock latency enters the bound.
# The layouts shipped before the outputs had a synchronizer of their own
# are read with the register domain's, u_reset_axi, named ahead of this file.
if {![info exists ::handshake_reset_cell]} {
  set ::handshake_reset_cell u_reset_axi_port
}
set handshake_reset_sync [get_pins -of_objects [get_cells $::handshake_reset_cell.stage2_q*] -filter "direction == output"]
set_max_delay $handshake_reset_bound -from [get_ports rst_axi_n] -through $handshake_reset_sync \
  -fall_to $handshake_outputs
