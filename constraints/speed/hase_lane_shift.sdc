# ============================================================================
# hase_lane_shift.sdc : lane partition, speed grade, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF. Speed grade: the clock periods come from
# clocks.tcl beside this file.

# ============================================================================
# Clocks
# ============================================================================
# Both clock ports run from the tester at 200 MHz.
source [file join [file dirname [file normalize [info script]]] clocks.tcl]

create_clock -name clk_host -period $shift_period [get_ports clk_host]
create_clock -name clk_line -period $shift_period [get_ports clk_line]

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
# Functional ports keep the shares of the period that the functional mode
# derives. Scan ports see the top's 2000 ps budget at its pins plus the top's
# buffers and wire, taken as 45% of the period. Chains 0 and 1 shift on
# clk_host and chains 2 and 3 on clk_line, as layout stitches them.
source /opt/signoff/sdc.tcl

set input_share  0.25
set output_share 0.20
set scan_share   0.45

set host [at_mean_arrival clk_host]
set line [at_mean_arrival clk_line]

# ----------------------------------------------------------------------------
# clk_host: aligned stream, host control, BIST, scan chains 0 and 1
# ----------------------------------------------------------------------------
set host_inputs [get_ports {
  rst_host_n
  host_word*
  host_frame
  host_valid
  ctl_host_clk_en
  ctl_host_bypass
  ctl_host_flush
  bist_start
}]
set host_outputs [get_ports {
  ctl_host_filled
  ctl_host_errors*
  bist_done
  bist_fail*
}]
set host_scan_inputs  [get_ports {scan_in[0] scan_in[1]}]
set host_scan_outputs [get_ports {scan_out[0] scan_out[1]}]

set_input_delay  {*}$host -max [expr {$input_share * $shift_period}]  $host_inputs
set_input_delay  {*}$host -min 0                                      $host_inputs
set_output_delay {*}$host -max [expr {$output_share * $shift_period}] $host_outputs
set_output_delay {*}$host -min 0                                      $host_outputs
set_input_delay  {*}$host -max [expr {$scan_share * $shift_period}]   $host_scan_inputs
set_input_delay  {*}$host -min 0                                      $host_scan_inputs
set_output_delay {*}$host -max [expr {$scan_share * $shift_period}]   $host_scan_outputs
set_output_delay {*}$host -min 0                                      $host_scan_outputs

# ----------------------------------------------------------------------------
# clk_line: line control, pad schedule, line stream, scan chains 2 and 3
# ----------------------------------------------------------------------------
set line_inputs [get_ports {
  rst_line_n
  ctl_line_clk_en
  ctl_line_bypass
  ctl_line_flush
  sched_start
  sched_pad
}]
set line_outputs      [get_ports line_word*]
set line_scan_inputs  [get_ports {scan_in[2] scan_in[3]}]
set line_scan_outputs [get_ports {scan_out[2] scan_out[3]}]

set_input_delay  {*}$line -max [expr {$input_share * $shift_period}]  $line_inputs
set_input_delay  {*}$line -min 0                                      $line_inputs
set_output_delay {*}$line -max [expr {$output_share * $shift_period}] $line_outputs
set_output_delay {*}$line -min 0                                      $line_outputs
set_input_delay  {*}$line -max [expr {$scan_share * $shift_period}]   $line_scan_inputs
set_input_delay  {*}$line -min 0                                      $line_scan_inputs
set_output_delay {*}$line -max [expr {$scan_share * $shift_period}]   $line_scan_outputs
set_output_delay {*}$line -min 0                                      $line_scan_outputs

# ============================================================================
# Crossings between clk_host and clk_line
# ============================================================================
# The functional crossings carry no scan data. They keep the bound and the
# dropped hold check of the functional mode, because the two clock trees are
# not balanced against each other.
set crossing_bound $line_period

# ----------------------------------------------------------------------------
# Elastic buffer
# ----------------------------------------------------------------------------
set write_pointer   [get_cells u_eb_write.gray_q*]
set pointer_sync    [get_cells u_eb_read.g_pointer_sync*.u_sync.stage1_q*]
set buffer_errors   [get_cells {u_eb_read.overflow_q* u_eb_read.underflow_q*}]
set errors_sync     [get_cells {u_eb_write.u_overflow_sync.stage1_q* u_eb_write.u_underflow_sync.stage1_q*}]

# Gray write pointer, host to line, bounded for its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $write_pointer -to $pointer_sync
# Gray write pointer, no hold check across the unrelated clocks
set_false_path -hold -from $write_pointer -to $pointer_sync

# sticky overflow and underflow flags, line to host
set_max_delay $crossing_bound -ignore_clock_latency -from $buffer_errors -to $errors_sync
# sticky buffer flags, no hold check across the unrelated clocks
set_false_path -hold -from $buffer_errors -to $errors_sync

# ----------------------------------------------------------------------------
# Memory BIST handshake
# ----------------------------------------------------------------------------
set bist_request      [get_cells u_lane_bist.request_q*]
set request_sync      [get_cells u_lane_bist.u_request_sync.stage1_q*]
set bist_acknowledge  [get_cells u_lane_bist.acknowledge_q*]
set acknowledge_sync  [get_cells u_lane_bist.u_acknowledge_sync.stage1_q*]
set bist_inverse      [get_cells u_lane_bist.inverse_q*]
set line_inverse      [get_cells u_lane_bist.line_inverse_q*]
set line_fail         [get_cells u_lane_bist.line_fail_q*]
set host_fail         [get_cells u_lane_bist.fail_q*]
set bist_select       [get_cells u_lane_bist.select_q*]
set buffer_read_pins  [get_pins {g_eb_bank*.u_ram.u_macro/ren_in g_eb_bank*.u_ram.u_macro/raddr_in*}]

# BIST request toggle, host to line
set_max_delay $crossing_bound -ignore_clock_latency -from $bist_request -to $request_sync
# BIST request, no hold check across the unrelated clocks
set_false_path -hold -from $bist_request -to $request_sync

# BIST acknowledge toggle, line to host
set_max_delay $crossing_bound -ignore_clock_latency -from $bist_acknowledge -to $acknowledge_sync
# BIST acknowledge, no hold check across the unrelated clocks
set_false_path -hold -from $bist_acknowledge -to $acknowledge_sync

# Pass flag, held by the host engine while its request is open and taken by
# the line checker only when it sees a new request.
set_max_delay $crossing_bound -ignore_clock_latency -from $bist_inverse -to $line_inverse
# pass flag, no hold check across the unrelated clocks
set_false_path -hold -from $bist_inverse -to $line_inverse

# Elastic-buffer result, held by the line checker from its acknowledge on and
# taken by the host engine once the acknowledge is synchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from $line_fail -to $host_fail
# buffer result, no hold check across the unrelated clocks
set_false_path -hold -from $line_fail -to $host_fail

# The BIST select steers the buffer's read pins on clk_line. It changes only
# while the line side is flushed and reads nothing, so it is held data.
set_max_delay $crossing_bound -ignore_clock_latency -from $bist_select -to $buffer_read_pins
# BIST select, no hold check across the unrelated clocks
set_false_path -hold -from $bist_select -to $buffer_read_pins
