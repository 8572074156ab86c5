# ============================================================================
# axi_reset_bound.tcl : AXI handshake fall at the AXI reset
# ============================================================================

set checked_outputs {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}

# Report with the verdict as its last line, so that a session that stops
# early leaves none
set report_path $::env(AXI_RESET_REPORT)
file mkdir [file dirname $report_path]
set report [open $report_path w]
proc record {line} {
  puts $::report $line
  flush $::report
  puts $line
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [list database $::env(AXI_RESET_DB) constraints $::env(SDC_FILE) bound $::env(AXI_RESET_BOUND_SDC)]
foreach {name path} $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    record "FAIL the $name $path is missing"
    exit 1
  }
  record [format "%-12s %s" $name $path]
}

# ----------------------------------------------------------------------------
# Layout and wires
# ----------------------------------------------------------------------------
set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
read_stage $::env(AXI_RESET_DB)

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# ----------------------------------------------------------------------------
# Bound
# ----------------------------------------------------------------------------
# The fall reaches the outputs through the clear arc of their own
# synchronizer, which the timer follows only with clear arcs on.
set ::sta_preset_clear_arcs_enabled 1
set ::handshake_reset_cell $::env(AXI_RESET_SYNC)
read_sdc $::env(AXI_RESET_BOUND_SDC)

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# Latest fall from rst_axi_n at one corner, as {arrival slack required}, or
# the reason that there is none. A path that reaches the output without the
# bound is reported as such, never passed.
set port_sync [get_pins -of_objects [get_cells $::handshake_reset_cell.stage2_q*] -filter "direction == output"]
if {[llength $port_sync] == 0} {
  record "FAIL the handshake outputs' synchronizer $::handshake_reset_cell is missing"
  exit 1
}

proc reset_fall {output corner} {
  set from [get_ports rst_axi_n]
  set to   [get_ports $output]
  set ends [find_timing_paths -path_delay max -corner $corner -from $from -through $::port_sync -fall_to $to \
              -group_path_count 1]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -unconstrained -path_delay max -corner $corner -from $from -through $::port_sync \
                -fall_to $to -group_path_count 1]
    return [expr {[llength $ends] == 0 ? "no path" : "unbounded"}]
  }
  set end [lindex $ends 0]
  if {![$end is_path_delay]} {
    return unbounded
  }
  list [sta::time_sta_ui [[$end path] arrival]] [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end required]]
}

record [format "%-14s %12s %12s %12s  %s" output "fall SS ps" "slack SS ps" "fall FF ps" result]
set failures [dict create]
set worst ""
foreach output $checked_outputs {
  set slow [reset_fall $output SS]
  set fast [reset_fall $output FF]
  if {[llength $slow] != 3} {
    dict lappend failures $slow $output
    record [format "%-14s %12s %12s %12s  %s" $output - - - $slow]
    continue
  }
  lassign $slow arrival slack required
  set fast_arrival [expr {[llength $fast] == 3 ? [format %.1f [lindex $fast 0]] : "-"}]
  set result met
  if {$slack < 0} {
    set result late
    dict lappend failures late $output
  }
  record [format "%-14s %12.1f %12.1f %12s  %s" $output $arrival $slack $fast_arrival $result]
  if {$worst eq "" || $slack < [lindex $worst 2]} {
    set worst [list $output $arrival $slack $required]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The worst path goes to its own report first, for reading what makes up
# the delay.
if {$worst ne ""} {
  lassign $worst output arrival slack required
  tee -file [file dirname $report_path]/axi_reset_path.rpt \
    [list report_checks -path_delay max -corner SS -from [get_ports rst_axi_n] -through $port_sync \
       -fall_to [get_ports $output] -fields {slew cap fanout} -digits 1]
  set figure [format "worst fall %.1f ps at SS (%s), slack %.1f ps against %.1f ps" $arrival $output $slack $required]
} else {
  set figure "no output has a bounded path"
}

if {[dict size $failures] == 0} {
  record "PASS $figure"
  close $report
  exit 0
}
set reasons {}
dict for {reason outputs} $failures {
  lappend reasons "$reason [join $outputs { }]"
}
record "FAIL [join $reasons {, }], $figure"
close $report
exit 1
