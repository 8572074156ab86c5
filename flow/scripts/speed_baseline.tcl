# ============================================================================
# speed_baseline.tcl : one level, mode and corner at the speed grade
# ============================================================================

set clock_tree_built 1
source [file dirname [info script]]/common.tcl

set mode       $::env(SPEED_MODE)
set speed_dir  $::env(SPEED_DIR)
file mkdir $speed_dir

# The port budgets count from the mean clock arrival, so the constraints
# are read again once the wires are extracted, as the ECO forecast does.
read_stage $::env(SPEED_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Checks of this corner
# ----------------------------------------------------------------------------
# Setup is judged at SS alone. Endpoints go into the table below these
# slacks (ps).
set checks      [expr {$lib_corner eq "SS" ? {setup max hold min} : {hold min}}]
set table_limit {setup 50.0 hold 10.0}
set detailed_paths 5

# ----------------------------------------------------------------------------
# Endpoint table
# ----------------------------------------------------------------------------
proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc clock_label {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# Delay from the start pin to the end pin, split into the cells' own delay
# and the wires', the launch register's clock-to-output not counted. The
# hold buffers' share of the cells' delay is given apart.
proc path_split {end} {
  set logic 0.0
  set wire  0.0
  set hold  0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {![$pin is_driver]} {
        set wire [expr {$wire + $step}]
      } else {
        set logic [expr {$logic + $step}]
        if {[string match hold* [get_full_name [$pin instance]]]} {
          set hold [expr {$hold + $step}]
        }
      }
    }
    set previous $arrival
  }
  list $logic $wire $hold
}

# Capture minus launch clock latency with the reconvergence credit, the
# share of the slack that the clock trees give. The router's own skew of a
# path end disagrees with its report at the gated memory clocks, so the
# launch latency is read at the start cell's clock pin. A port or a bounded
# crossing has none.
proc path_skew {end delay} {
  set start [get_property $end startpoint]
  if {[$start is_top_level_port] || [$end is_path_delay] || [$end is_output_delay]} {
    return 0.0
  }
  set pins {}
  foreach pin [get_pins -of_objects [$start instance] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    return 0.0
  }
  set pin [lindex $pins 0]
  foreach candidate $pins {
    if {[get_name $candidate] in [list rclk [clock_label [get_property $end startpoint_clock]]]} {
      set pin $candidate
    }
  }
  set launch [get_property $pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {![string is double -strict $launch]} {
    return 0.0
  }
  expr {[sta::time_sta_ui [$end target_clk_delay]] + [sta::time_sta_ui [$end check_crpr]] - $launch}
}

set columns {level mode corner check group start_clock end_clock exception slack skew logic wire hold
             startpoint start_cell endpoint end_cell}
set table [open $speed_dir/endpoints.tsv w]
puts $table [join $columns \t]
set rows 0

# Groups other than the clocks, such as the bounded crossings, summed up
# for the slack report
set other_groups {}
set clock_names [lmap clock [all_clocks] {get_name $clock}]

foreach {check delay} $checks {
  set limit [dict get $table_limit $check]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    set group [$end path_group_name]
    if {$group ni $clock_names} {
      if {![dict exists $other_groups $check $group]} {
        dict set other_groups $check $group [list $slack 0.0 0 0]
      }
      lassign [dict get $other_groups $check $group] worst total failing count
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set other_groups $check $group [list [expr {min($worst, $slack)}] $total $failing [incr count]]
    }
    if {$slack >= $limit} {
      continue
    }
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    lassign [path_split $end] logic wire hold
    set exception [expr {[$end is_path_delay] ? "max_delay" : "-"}]
    puts $table [join [list $design_name $mode $lib_corner $check [string map {" " _} $group] \
                         [clock_label [get_property $end startpoint_clock]] \
                         [clock_label [get_property $end endpoint_clock]] $exception \
                         [format %.1f $slack] [format %.1f [path_skew $end $delay]] \
                         [format %.1f $logic] [format %.1f $wire] [format %.1f $hold] \
                         [get_full_name $start] [pin_cell $start] [get_full_name $stop] [pin_cell $stop]] \t]
    incr rows
  }
}

# A table cut short has no last line.
puts $table "end\t$rows"
close $table

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------
set report [open $speed_dir/slack.rpt w]
puts $report "==== $design_name $mode $lib_corner"
foreach {check delay} $checks {
  puts $report "---- $check"
  with_output_to_variable text {report_clock_slack $delay}
  puts $report [string trimright $text]
  if {[dict exists $other_groups $check]} {
    dict for {group values} [dict get $other_groups $check] {
      lassign $values worst total failing count
      puts $report [format "%-10s %10.1f %10.1f %12.1f %9d %10d" [string map {" " _} $group] $worst \
                      [expr {min(0.0, $worst)}] $total $failing $count]
    }
  }
}
puts $report "==== end"
close $report

# ----------------------------------------------------------------------------
# Worst paths of each clock and group
# ----------------------------------------------------------------------------
set paths [open $speed_dir/paths.rpt w]
foreach {check delay} $checks {
  set groups $clock_names
  if {[dict exists $other_groups $check]} {
    lappend groups {*}[dict keys [dict get $other_groups $check]]
  }
  foreach group $groups {
    puts $paths "==== $check $group"
    with_output_to_variable text {report_checks -path_delay $delay -path_group [list $group] \
                                    -group_path_count $detailed_paths -endpoint_path_count 1 \
                                    -format full_clock_expanded -fields {slew cap fanout} -digits 2}
    puts $paths $text
  }
}
close $paths
