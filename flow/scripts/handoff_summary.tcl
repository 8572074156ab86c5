# ============================================================================
# handoff_summary.tcl : slack and setup findings, for comparison
# ============================================================================

# One line a check and capturing clock: worst slack, total negative slack,
# failing and timed endpoints. Unclocked endpoints count under "none".
proc write_slack_summary {path {corner ""}} {
  set where {}
  if {$corner ne ""} {
    set where [list -scenes $corner]
  }
  set file [open $path w]
  foreach check {setup hold} delay {max min} {
    set table {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 {*}$where] {
      set slack [get_property $end slack]
      set clock [get_property $end endpoint_clock]
      set name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
      if {![dict exists $table $name]} {
        dict set table $name [list $slack 0.0 0 0]
      }
      lassign [dict get $table $name] worst total failing count
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set table $name [list [expr {min($worst, $slack)}] $total $failing [incr count]]
    }
    foreach name [lsort [dict keys $table]] {
      lassign [dict get $table $name] worst total failing count
      puts $file [format "slack %s %s %.2f %.2f %d %d" $check $name $worst $total $failing $count]
    }
  }
  puts $file end
  close $file
}

# The timer's own gaps in the constraints, one finding a line
proc write_setup_summary {path} {
  with_output_to_variable text {check_setup -verbose}
  set file [open $path w]
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      puts $file "setup [string trim $line]"
    }
  }
  puts $file end
  close $file
}
