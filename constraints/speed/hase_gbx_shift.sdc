# ============================================================================
# hase_gbx_shift.sdc : top level, speed grade, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF. Speed grade: the clock periods come from
# clocks.tcl beside this file.

# ============================================================================
# Clocks
# ============================================================================
# All three clock ports run from the tester at 200 MHz.
source [file join [file dirname [file normalize [info script]]] clocks.tcl]

create_clock -name clk_host -period $shift_period [get_ports clk_host]
create_clock -name clk_line -period $shift_period [get_ports clk_line]
create_clock -name clk_axi  -period $shift_period [get_ports clk_axi]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ============================================================================
# Mode
# ============================================================================
# scan shift is on in this mode
set_case_analysis 1 [get_ports scan_en]

# test mode holds the raw resets inactive at the synchronizers
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Port environment
# ============================================================================
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Ports
# ============================================================================
# Every port gets 2000 ps each way, from the mean clock arrival.
source /opt/signoff/sdc.tcl

set port_delay 2000

set host [at_mean_arrival clk_host]
set line [at_mean_arrival clk_line]
set axi  [at_mean_arrival clk_axi]

# ----------------------------------------------------------------------------
# clk_host: host lanes and reset
# ----------------------------------------------------------------------------
set host_inputs [get_ports {rst_host_n host_data_0* host_data_1* host_data_2* host_data_3*}]

set_input_delay {*}$host -max $port_delay $host_inputs
set_input_delay {*}$host -min 0           $host_inputs

# ----------------------------------------------------------------------------
# clk_line: line lanes and reset
# ----------------------------------------------------------------------------
set line_inputs  [get_ports rst_line_n]
set line_outputs [get_ports {line_data_0* line_data_1* line_data_2* line_data_3*}]

set_input_delay  {*}$line -max $port_delay $line_inputs
set_input_delay  {*}$line -min 0           $line_inputs
set_output_delay {*}$line -max $port_delay $line_outputs
set_output_delay {*}$line -min 0           $line_outputs

# ----------------------------------------------------------------------------
# clk_axi: AXI4-Lite and reset
# ----------------------------------------------------------------------------
set axi_inputs [get_ports {
  rst_axi_n
  axi_awvalid axi_awaddr*
  axi_wvalid  axi_wdata* axi_wstrb*
  axi_bready
  axi_arvalid axi_araddr*
  axi_rready
}]
set axi_outputs [get_ports {
  axi_awready
  axi_wready
  axi_bvalid  axi_bresp*
  axi_arready
  axi_rvalid  axi_rdata* axi_rresp*
  axi_irq
}]

set_input_delay  {*}$axi -max $port_delay $axi_inputs
set_input_delay  {*}$axi -min 0           $axi_inputs
set_output_delay {*}$axi -max $port_delay $axi_outputs
set_output_delay {*}$axi -min 0           $axi_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 4l to 4l+3 run through partition u_laneL, the first two on clk_host
# and the others on clk_line. The top's own chains 16 and 17 shift on
# clk_host, 18 on clk_line and 19 on clk_axi.
set host_scan_inputs  [get_ports {
  scan_in[0]  scan_in[1]  scan_in[4]  scan_in[5]
  scan_in[8]  scan_in[9]  scan_in[12] scan_in[13]
  scan_in[16] scan_in[17]
}]
set host_scan_outputs [get_ports {
  scan_out[0]  scan_out[1]  scan_out[4]  scan_out[5]
  scan_out[8]  scan_out[9]  scan_out[12] scan_out[13]
  scan_out[16] scan_out[17]
}]
set line_scan_inputs  [get_ports {
  scan_in[2]  scan_in[3]  scan_in[6]  scan_in[7]
  scan_in[10] scan_in[11] scan_in[14] scan_in[15]
  scan_in[18]
}]
set line_scan_outputs [get_ports {
  scan_out[2]  scan_out[3]  scan_out[6]  scan_out[7]
  scan_out[10] scan_out[11] scan_out[14] scan_out[15]
  scan_out[18]
}]
set axi_scan_inputs  [get_ports {scan_in[19]}]
set axi_scan_outputs [get_ports {scan_out[19]}]

set_input_delay  {*}$host -max $port_delay $host_scan_inputs
set_input_delay  {*}$host -min 0           $host_scan_inputs
set_output_delay {*}$host -max $port_delay $host_scan_outputs
set_output_delay {*}$host -min 0           $host_scan_outputs
set_input_delay  {*}$line -max $port_delay $line_scan_inputs
set_input_delay  {*}$line -min 0           $line_scan_inputs
set_output_delay {*}$line -max $port_delay $line_scan_outputs
set_output_delay {*}$line -min 0           $line_scan_outputs
set_input_delay  {*}$axi  -max $port_delay $axi_scan_inputs
set_input_delay  {*}$axi  -min 0           $axi_scan_inputs
set_output_delay {*}$axi  -max $port_delay $axi_scan_outputs
set_output_delay {*}$axi  -min 0           $axi_scan_outputs

# ============================================================================
# Crossings
# ============================================================================
# The functional crossings carry no scan data. They keep the bound and the
# dropped hold check of the functional mode, because the three clock trees
# are not balanced against each other.
set crossing_bound $line_period

# ----------------------------------------------------------------------------
# Control, clk_axi to clk_host
# ----------------------------------------------------------------------------
set control_request      [get_cells u_lane_control.control_request_q*]
set control_request_sync [get_cells u_lane_control.u_sync_control_request.stage1_q*]
set control_shadow       [get_cells u_lane_control.control_shadow_q*]
set control_host         [get_cells {u_lane_control.control_enable_q* u_lane_control.control_bypass_q*}]
set control_ack          [get_cells u_lane_control.control_ack_q*]
set control_ack_sync     [get_cells u_lane_control.u_sync_control_ack.stage1_q*]
set bist_request         [get_cells u_axi_regs.bist_request_q*]
set bist_request_sync    [get_cells u_lane_control.u_sync_bist_request.stage1_q*]

# control request toggle, AXI to host
set_max_delay $crossing_bound -ignore_clock_latency -from $control_request -to $control_request_sync
# control request, no hold check across the unrelated clocks
set_false_path -hold -from $control_request -to $control_request_sync

# Lane enables and bypass, held in the shadow register from the request
# toggle until the host acknowledges them.
set_max_delay $crossing_bound -ignore_clock_latency -from $control_shadow -to $control_host
# control shadow, no hold check across the unrelated clocks
set_false_path -hold -from $control_shadow -to $control_host

# control acknowledge toggle, host to AXI
set_max_delay $crossing_bound -ignore_clock_latency -from $control_ack -to $control_ack_sync
# control acknowledge, no hold check across the unrelated clocks
set_false_path -hold -from $control_ack -to $control_ack_sync

# BIST start request level, AXI to host
set_max_delay $crossing_bound -ignore_clock_latency -from $bist_request -to $bist_request_sync
# BIST start request, no hold check across the unrelated clocks
set_false_path -hold -from $bist_request -to $bist_request_sync

# ----------------------------------------------------------------------------
# Status, clk_host to clk_axi
# ----------------------------------------------------------------------------
set status_request      [get_cells u_lane_control.status_request_q*]
set status_request_sync [get_cells u_lane_control.u_sync_status_request.stage1_q*]
set status_snapshot     [get_cells u_lane_control.snapshot_q*]
set status_axi          [get_cells {u_lane_control.status_q* u_lane_control.axi_events_q*}]
set status_ack          [get_cells u_lane_control.status_ack_q*]
set status_ack_sync     [get_cells u_lane_control.u_sync_status_ack.stage1_q*]
set host_in_reset       [get_cells u_lane_control.host_in_reset_q*]
set host_in_reset_sync  [get_cells u_lane_control.u_sync_host_in_reset.stage1_q*]

# status request toggle, host to AXI
set_max_delay $crossing_bound -ignore_clock_latency -from $status_request -to $status_request_sync
# status request, no hold check across the unrelated clocks
set_false_path -hold -from $status_request -to $status_request_sync

# Status snapshot, held from its request toggle until the register block
# acknowledges it.
set_max_delay $crossing_bound -ignore_clock_latency -from $status_snapshot -to $status_axi
# status snapshot, no hold check across the unrelated clocks
set_false_path -hold -from $status_snapshot -to $status_axi

# status acknowledge toggle, AXI to host
set_max_delay $crossing_bound -ignore_clock_latency -from $status_ack -to $status_ack_sync
# status acknowledge, no hold check across the unrelated clocks
set_false_path -hold -from $status_ack -to $status_ack_sync

# host reset level, host to AXI
set_max_delay $crossing_bound -ignore_clock_latency -from $host_in_reset -to $host_in_reset_sync
# host reset level, no hold check across the unrelated clocks
set_false_path -hold -from $host_in_reset -to $host_in_reset_sync

# ----------------------------------------------------------------------------
# Bring-up handshakes, clk_host and clk_line
# ----------------------------------------------------------------------------
set host_requests      [get_cells {u_lane_control.wake_request_q* u_lane_control.run_request_q*}]
set host_requests_sync [get_cells {u_lane_control.u_sync_wake_request.stage1_q* u_lane_control.u_sync_run_request.stage1_q*}]
set line_answers       [get_cells {u_lane_control.wake_ack_q* u_lane_control.run_ack_q* u_lane_control.line_alive_q*}]
set line_answers_sync  [get_cells {u_lane_control.u_sync_wake_ack.stage1_q* u_lane_control.u_sync_run_ack.stage1_q* u_lane_control.u_sync_line_alive.stage1_q*}]
set active_lanes       [get_cells {u_lane_control.active_mask_q* u_lane_control.active_bypass_q*}]
set line_lanes         [get_cells {
  u_lane_control.line_mask_q*
  u_lane_control.line_bypass_q*
  u_lane_control.line_open_q*
  u_lane_control.line_clk_en_q*
  u_lane_control.line_bypass_lanes_q*
  u_lane_control.line_reset_n_q*
}]

# wake and run request levels, host to line
set_max_delay $crossing_bound -ignore_clock_latency -from $host_requests -to $host_requests_sync
# wake and run requests, no hold check across the unrelated clocks
set_false_path -hold -from $host_requests -to $host_requests_sync

# wake and run acknowledges and line alive, line to host
set_max_delay $crossing_bound -ignore_clock_latency -from $line_answers -to $line_answers_sync
# line answers, no hold check across the unrelated clocks
set_false_path -hold -from $line_answers -to $line_answers_sync

# Lane mask and bypass, held by the host while its wake request is up and
# taken by the line half when it sees the request.
set_max_delay $crossing_bound -ignore_clock_latency -from $active_lanes -to $line_lanes
# lane mask and bypass, no hold check across the unrelated clocks
set_false_path -hold -from $active_lanes -to $line_lanes
