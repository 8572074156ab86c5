# ============================================================================
# flat_timing.tcl : one corner and mode of the flat hierarchy
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is not given"
  }
  return $::env($name)
}

set corner          [setting FLAT_CORNER]
set mode            [setting FLAT_MODE]
set top             [setting FLAT_TOP]
set partition       [setting FLAT_PARTITION]
set instances       [setting FLAT_INSTANCES]
set platform_dir    [setting PLATFORM_DIR]
set flavors         [setting FLAT_FLAVORS]
set memory_views    [setting FLAT_MEMORY_VIEWS]
set physical_cells  [setting FLAT_PHYSICAL_CELLS]
set reports_dir     [setting FLAT_REPORTS]
set detailed_paths  [setting FLAT_DETAILED_PATHS]

set_thread_count [setting NUM_THREADS]
file mkdir $reports_dir

# Every line of flat.rpt starts with a keyword, and the last one is "end",
# so that a report cut short by an error is never read as complete.
set report [open $reports_dir/flat.rpt w]
proc record {args} {
  puts $::report [join $args " "]
  flush $::report
}
record run $mode $corner

# ============================================================================
# Inputs
# ============================================================================
set inputs {}
foreach {name variable} {
  top_netlist       FLAT_TOP_NETLIST
  top_spef          FLAT_TOP_SPEF
  top_sdc           FLAT_TOP_SDC
  partition_netlist FLAT_PARTITION_NETLIST
  partition_spef    FLAT_PARTITION_SPEF
  partition_sdc     FLAT_PARTITION_SDC
} {
  dict set inputs $name [setting $variable]
}
set index 0
foreach view $memory_views {
  dict set inputs memory_view_$index $view
  incr index
}

set missing 0
dict for {name path} $inputs {
  if {[file readable $path] && [file size $path] > 0} {
    record input $name $path
  } else {
    record missing $name $path
    incr missing
  }
}
if {$missing} {
  error "$missing inputs are missing"
}

# ============================================================================
# Libraries and netlists
# ============================================================================
# The kit has two releases of some fast views, and the older one is read,
# as the layout does.
foreach flavor $flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set views [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*]]
    if {![llength $views]} {
      error "no $group $flavor view at $corner"
    }
    read_liberty [lindex $views 0]
    record library [lindex $views 0]
  }
}
foreach view $memory_views {
  read_liberty $view
  record library $view
}

read_verilog [dict get $inputs top_netlist]
read_verilog [dict get $inputs partition_netlist]
link_design $top

# ----------------------------------------------------------------------------
# Linked cells
# ----------------------------------------------------------------------------
# Fill and tap cells have no timing view and become empty boxes. Any other
# cell without a view is a hole in the timing.
set leaf_count     0
set physical_count 0
set unlinked_count 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  incr leaf_count
  set view [get_property $inst liberty_cell]
  if {$view ne "" && $view ne "NULL"} {
    continue
  }
  set master [get_property $inst ref_name]
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {$physical} {
    incr physical_count
  } else {
    incr unlinked_count
    record unlinked [get_full_name $inst] $master
  }
}
record link leaf $leaf_count physical $physical_count unlinked $unlinked_count

foreach instance $instances {
  set inst [get_cells -quiet $instance]
  if {[llength $inst] != 1} {
    record partition $instance absent
  } elseif {![get_property $inst is_hierarchical] || [get_property $inst ref_name] ne $partition} {
    record partition $instance box [get_property $inst ref_name]
  } else {
    record partition $instance linked
  }
}

# ============================================================================
# Parasitics
# ============================================================================
read_spef [dict get $inputs top_spef]
foreach instance $instances {
  read_spef -path $instance [dict get $inputs partition_spef]
}

# ============================================================================
# Top constraints
# ============================================================================
# Object queries are watched while the top's constraints are read, and a
# name that matches nothing is recorded, because the timer only warns and
# the exception that used it is lost.
set query_commands {get_cells get_pins get_nets get_ports get_clocks}

proc watched_query {command args} {
  set result [uplevel 1 [list ::flat_original_$command {*}$args]]
  if {![llength $result] && "-quiet" ni $args && "-of_objects" ni $args} {
    record unmatched top $command [lindex $args end]
  }
  return $result
}

foreach command $query_commands {
  rename ::$command ::flat_original_$command
  interp alias {} ::$command {} watched_query $command
}
set ::clock_tree_built 1
set sdc_status [catch {read_sdc [dict get $inputs top_sdc]} sdc_message]
foreach command $query_commands {
  rename ::$command {}
  rename ::flat_original_$command ::$command
}
if {$sdc_status} {
  error "top constraints: $sdc_message"
}

# ============================================================================
# Partition exceptions
# ============================================================================
# The partition's constraints are run once for each instance in an
# interpreter of their own, which knows only Tcl and the commands below.
# Exceptions and inner case analysis are applied with every cell and pin
# name under the instance. Clocks, uncertainty, derates and port budgets
# belong to the partition's own run and are dropped, because the top's
# constraints set them for the whole design. Any other command is unknown
# there and stops the run.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
set dropped_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_dont_touch
}

proc partition_query {instance command args} {
  if {[llength $args] != 1} {
    error "$instance: $command $args: only a list of names can be moved under the instance"
  }
  set names {}
  foreach name [lindex $args 0] {
    lappend names $instance/$name
  }
  set found [$command -quiet $names]
  if {![llength $found]} {
    record unmatched $instance $command [lindex $args 0]
  }
  return [list partition_objects [llength $found] $found]
}

proc partition_port {instance args} {
  return [list partition_ports [lindex $args end]]
}

proc partition_placeholder {command args} {
  return [list partition_placeholder $command]
}

# Arguments are passed on with each object list unwrapped, and summed up
# for the report as a count.
proc partition_arguments {instance command arguments summary_name} {
  upvar 1 $summary_name summary
  set summary {}
  set passed {}
  foreach argument $arguments {
    switch -- [lindex $argument 0] {
      partition_objects {
        lappend passed [lindex $argument 2]
        lappend summary objects:[lindex $argument 1]
      }
      partition_ports -
      partition_placeholder {
        return -code error "$instance: $command names [lindex $argument 0] [lindex $argument 1], which has no place in the flat design"
      }
      default {
        lappend passed $argument
        lappend summary $argument
      }
    }
  }
  return $passed
}

proc partition_exception {instance command args} {
  set passed [partition_arguments $instance $command $args summary]
  record exception $instance kept $command {*}$summary
  $command {*}$passed
}

# A constant on a partition port comes from the top, whose constraints set
# it at the chip's port. A constant on an inner pin is kept.
proc partition_case {instance args} {
  if {[string match partition_ports* [lindex $args end]]} {
    record exception $instance dropped set_case_analysis port [lindex [lindex $args end] 1]
    return
  }
  set passed [partition_arguments $instance set_case_analysis $args summary]
  record exception $instance kept set_case_analysis {*}$summary
  set_case_analysis {*}$passed
}

proc partition_dropped {instance command args} {
  record exception $instance dropped $command
  if {$command eq "create_clock"} {
    set ports [lindex $args end]
    if {[lindex $ports 0] eq "partition_ports"} {
      foreach port [lindex $ports 1] {
        dict set ::partition_clock_ports $port 1
      }
    }
  }
}

# The sign-off command's SDC procedures only place port budgets, which are
# dropped here.
proc partition_source {interpreter instance path} {
  if {[file tail $path] eq "sdc.tcl" && [string match /opt/signoff/* $path]} {
    record exception $instance dropped source $path
    return
  }
  set file [open $path]
  set text [read $file]
  close $file

  # The file's own name stands as the script's, so that it can source a
  # file beside it, such as a grade's clock periods.
  set outer [$interpreter eval {info script}]
  $interpreter eval [list info script $path]
  set status [catch {$interpreter eval $text} message options]
  $interpreter eval [list info script $outer]
  return -options $options $message
}

set partition_clock_ports {}
foreach instance $instances {
  set child [interp create]
  foreach command {get_cells get_pins get_nets} {
    interp alias $child $command {} partition_query $instance $command
  }
  interp alias $child get_ports {} partition_port $instance
  foreach command {all_inputs all_outputs all_clocks get_clocks get_lib_cells at_mean_arrival} {
    interp alias $child $command {} partition_placeholder $command
  }
  foreach command $exception_commands {
    interp alias $child $command {} partition_exception $instance $command
  }
  interp alias $child set_case_analysis {} partition_case $instance
  foreach command $dropped_commands {
    interp alias $child $command {} partition_dropped $instance $command
  }
  interp alias $child source {} partition_source $child $instance
  set status [catch {partition_source $child $instance [dict get $inputs partition_sdc]} message]
  interp delete $child
  if {$status} {
    error "partition constraints in $instance: $message"
  }
}

# ============================================================================
# Clocks and parasitics as timed
# ============================================================================
foreach clock [all_clocks] {
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
  set timing [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
  record clock [get_name $clock] [get_property $clock period] $timing [join $sources ,]
}

# A driver without wires is accepted only where its net has no load, as at
# the unused carry outputs of full adders.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_count 0
set partial_count     0
set dangling_count    0
set loaded_count      0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial_count $count
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
      incr loads [expr {[llength [get_pins -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
      incr loaded_count
      record unannotated $name loads $loads
    } else {
      incr dangling_count
    }
  }
}
record annotation unannotated $unannotated_count partial $partial_count dangling $dangling_count loaded $loaded_count

# ============================================================================
# Endpoint slack
# ============================================================================
# The worst path to every endpoint, summed up by capturing clock and by the
# parts where it starts and ends: a partition instance, the top's own cells
# or a port of the chip. A path from a partition to another part crosses
# one of its ports.
proc part_of {name} {
  if {[string first / $name] < 0} {
    return chip
  }
  foreach instance $::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

proc add_slack {table_name key slack} {
  upvar 1 $table_name table
  if {![dict exists $table $key]} {
    dict set table $key [list $slack 0.0 0 0]
  }
  lassign [dict get $table $key] worst total failing count
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  incr count
  dict set table $key [list $worst $total $failing $count]
}

set worst_ends {}
foreach check {setup hold} delay {max min} {
  set by_clock {}
  set by_part  {}
  set all      {}
  set worst_end ""
  set worst_slack ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set start_part [part_of [get_full_name [get_property $end startpoint]]]
    set end_part   [part_of [get_full_name [get_property $end endpoint]]]
    if {$start_part eq $end_part} {
      set where $end_part
    } else {
      set where $start_part>$end_part
    }
    add_slack all      all                                              $slack
    add_slack by_clock [clock_name [get_property $end endpoint_clock]] $slack
    add_slack by_part  $where                                           $slack
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_end   [get_property $end endpoint]
    }
  }
  foreach {kind table} [list total $all clock $by_clock part $by_part] {
    foreach key [lsort [dict keys $table]] {
      lassign [dict get $table $key] worst total failing count
      record slack $check $kind $key [format "%.2f %.2f %.2f %d %d" $worst [expr {min(0.0, $worst)}] \
                                        $total $failing $count]
    }
  }
  if {$worst_end ne ""} {
    lappend worst_ends $check $delay $worst_end
  }
}

# ============================================================================
# Partition port paths
# ============================================================================
# The worst path through each port bit of each instance, for setup and
# hold. An input path runs from a top register into the partition and an
# output path back out. The partition's clock ports carry no data path.
set port_paths {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {[dict exists $partition_clock_ports $port]} {
      record port $instance $port clock
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    foreach check {setup hold} delay {max min} {
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        record port $instance $port $direction $check untimed
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      record port $instance $port $direction $check [format %.2f $slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
      lappend port_paths [list $slack $check $delay $pin]
    }
  }
}

# ============================================================================
# Clock arrival at registers
# ============================================================================
# Mean clock arrival at the rising-edge registers of each part, midway
# between early and late. Memories are left out, as the tree does.
set memory_masters {}
foreach view $memory_views {
  lappend memory_masters [file rootname [file tail $view]]
}
foreach clock [all_clocks] {
  set sums {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] in $memory_masters} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    set part [part_of [get_full_name $pin]]
    set sum   0.0
    set count 0
    if {[dict exists $sums $part]} {
      lassign [dict get $sums $part] sum count
    }
    dict set sums $part [list [expr {$sum + ($late + $early) / 2.0}] [incr count]]
  }
  foreach part [lsort [dict keys $sums]] {
    lassign [dict get $sums $part] sum count
    record arrival [get_name $clock] $part [format %.2f [expr {$sum / $count}]] $count
  }
}

# ============================================================================
# Paths in full
# ============================================================================
set paths [open $reports_dir/paths.rpt w]
foreach {check delay pin} $worst_ends {
  puts $paths "==== worst $check endpoint"
  with_output_to_variable text {report_checks -to $pin -path_delay $delay -format full_clock_expanded \
                                  -fields {slew cap fanout} -digits 2}
  puts $paths $text
}
foreach check {setup hold} {
  set ranked [lsort -real -index 0 [lsearch -all -inline -index 1 $port_paths $check]]
  foreach entry [lrange $ranked 0 [expr {$detailed_paths - 1}]] {
    lassign $entry slack check delay pin
    puts $paths "==== $check through [get_full_name $pin]"
    with_output_to_variable text {report_checks -through $pin -path_delay $delay -format full_clock_expanded \
                                    -fields {slew cap fanout} -digits 2}
    puts $paths $text
  }
}
close $paths

record end
close $report
