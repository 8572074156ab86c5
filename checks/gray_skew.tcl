# ============================================================================
# gray_skew.tcl : Gray pointer arrival at its synchronizer, one corner
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is not given"
  }
  return $::env($name)
}

set corner          [setting GRAY_SKEW_CORNER]
set platform_dir    [setting PLATFORM_DIR]
set flavors         [setting GRAY_SKEW_FLAVORS]
set memories        [setting GRAY_SKEW_MEMORIES]
set pointer_pattern [setting GRAY_SKEW_POINTER]
set stage_pattern   [setting GRAY_SKEW_STAGE]

set_thread_count [setting NUM_THREADS]

# Every line starts with a keyword and the last one is "end", so that a
# report cut short by an error is never read as complete.
set report_path [setting GRAY_SKEW_REPORT]
file mkdir [file dirname $report_path]
set report [open $report_path w]
proc record {args} {
  puts $::report [join $args " "]
  flush $::report
}
record run $corner

# ============================================================================
# Inputs
# ============================================================================
set inputs [dict create \
  database [setting GRAY_SKEW_DB] \
  spef     [setting GRAY_SKEW_SPEF] \
  sdc      [setting GRAY_SKEW_SDC]]
foreach master $memories {
  dict set inputs $master $platform_dir/lib/NLDM/$master.lib
}
dict for {name path} $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    record missing $name $path
    error "input $name ($path) is missing"
  }
  record input $name $path
}

# ============================================================================
# Libraries and design
# ============================================================================
# The kit has two releases of some fast views, and the older one is read,
# as the layout does. The register files ship a typical view alone.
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
foreach master $memories {
  read_liberty [dict get $inputs $master]
  record library [dict get $inputs $master]
}

read_db   [dict get $inputs database]
read_spef [dict get $inputs spef]

set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  set timing [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]
  record clock [get_name $clock] [format %.3f [get_property $clock period]] $timing
}

# ============================================================================
# Parasitics
# ============================================================================
# A driver without wires is accepted only where its net has no load, as at
# the unused carry outputs of full adders and the unconnected spare gates.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_count 0
set loaded_count      0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated_count $count
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    set loads 0
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
      if {$net eq "NULL"} {
        continue
      }
      incr loads [expr {[llength [get_pins -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
      incr loaded_count
      record unannotated $name loads $loads
    }
  }
}
record annotation unannotated $unannotated_count loaded $loaded_count

# ============================================================================
# Pointer bits
# ============================================================================
# A first-stage register belongs to the pointer when a pointer register
# starts a path to its D pin. Its other fan-in, such as the line reset,
# is left out.
set pointer_registers {}
foreach cell [get_cells -quiet $pointer_pattern] {
  dict set pointer_registers [get_full_name $cell] $cell
}
record pointer registers [dict size $pointer_registers]

set bits {}
foreach stage [get_cells -quiet -hierarchical $stage_pattern] {
  set stage_name [get_full_name $stage]
  set data_pin [get_pins -quiet $stage_name/D]
  if {[llength $data_pin] != 1} {
    record stage $stage_name no_data_pin
    continue
  }
  set launches {}
  foreach start [get_fanin -to $data_pin -flat -startpoints_only] {
    set cell_name [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $pointer_registers $cell_name]} {
      dict set launches $cell_name $start
    }
  }
  if {![dict size $launches]} {
    continue
  }
  if {[dict size $launches] > 1} {
    record stage $stage_name fed_by [join [dict keys $launches] ,]
    continue
  }
  set launch_name [lindex [dict keys $launches] 0]
  if {![regexp {\[(\d+)\][^\[]*$} $launch_name -> bit]} {
    record stage $stage_name no_bit_index $launch_name
    continue
  }
  lappend bits [list $bit $launch_name [dict get $launches $launch_name] $stage_name $data_pin]
}

# ============================================================================
# Arrival at each first stage
# ============================================================================
# The pointer's bound is set with -ignore_clock_latency, so its timed paths
# leave out the launch clock's tree. The arrival at the launch register's
# output is therefore taken from the pin, tree included, and the path adds
# only its gates and wires from there to D. Both edges at the output are
# timed and the later arrival at D counts.
foreach entry [lsort -integer -index 0 $bits] {
  lassign $entry bit launch_name clock_pin stage_name data_pin
  set launch_cell [get_cells $launch_name]
  set output_pins [get_pins -of_objects $launch_cell -filter "direction == output"]
  set latency [get_property $clock_pin arrival_max_rise]

  set arrival ""
  set start_clock ""
  set end_clock ""
  foreach edge {rise fall} {
    foreach output $output_pins {
      set ends [find_timing_paths -from $launch_cell -${edge}_through $output -to $data_pin -path_delay max]
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      set path_output ""
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $output]} {
          set path_output [get_property $point arrival]
        }
      }
      set output_arrival [get_property $output arrival_max_$edge]
      if {![string is double -strict $output_arrival] || ![string is double -strict $path_output]} {
        continue
      }
      set total [expr {$output_arrival + [get_property $end arrival] - $path_output}]
      if {$arrival eq "" || $total > $arrival} {
        set arrival     $total
        set start_clock [get_name [get_property $end startpoint_clock]]
        set end_clock   [get_name [get_property $end endpoint_clock]]
      }
    }
  }

  if {$arrival eq ""} {
    record bit $bit $launch_name $stage_name untimed
    continue
  }
  record bit $bit $launch_name $stage_name [format %.2f $arrival]
  record path $bit $start_clock $end_clock latency [format %.2f $latency] \
    data [format %.2f [expr {$arrival - $latency}]]
}

record end
close $report
