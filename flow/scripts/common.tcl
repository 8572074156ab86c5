# ============================================================================
# common.tcl : kit views, constraints and stage reports
# ============================================================================

source $::env(LEVEL_SETTINGS)
set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $::env(REPORTS_DIR)
set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Kit and partition views
# ----------------------------------------------------------------------------
# One corner is read a session up to placement. Setup is judged at the slow
# corner, which is the default; the fast and typical ones serve the
# partition's timing views. From the clock tree on, a stage sets
# repair_at_corners and the session holds every repair corner, so hold is
# repaired at the fast corner too. The register files ship a typical view
# alone, which serves every corner and which the constraints derate.
if {[info exists ::env(LIB_CORNER)]} {
  set lib_corners [list $::env(LIB_CORNER)]
} elseif {[info exists repair_at_corners] && $repair_at_corners} {
  set lib_corners $repair_corners
} else {
  set lib_corners {SS}
}
set lib_corner [lindex $lib_corners 0]
set build_dir  [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  set tag [string map {VT ""} $flavor]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach master $partition_masters {
  read_lef $build_dir/$master/abstract/$master.lef
}

# The kit has two releases of some fast views; the older one is the kit's
# default and is read alone.
proc read_corner_liberty {corner path} {
  if {[llength $::lib_corners] > 1} {
    read_liberty -corner $corner $path
  } else {
    read_liberty $path
  }
}

if {[llength $lib_corners] > 1} {
  define_corners {*}$lib_corners
}
foreach corner $lib_corners {
  foreach flavor $threshold_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set views [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*]]
      read_corner_liberty $corner [lindex $views 0]
    }
  }
  foreach master $macro_masters {
    read_corner_liberty $corner $platform_dir/lib/NLDM/$master.lib
  }
  foreach master $partition_masters {
    read_corner_liberty $corner $build_dir/$master/abstract/${master}_[string tolower $corner].lib
  }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set_dont_use $::dont_use_cells
}

proc read_stage {checkpoint} {
  read_db $checkpoint
  read_constraints
}

proc write_stage {stage} {
  write_db      $::results_dir/$stage.odb
  write_def     $::results_dir/$stage.def
  write_verilog $::results_dir/$stage.v
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Worst slack, worst negative slack and total negative slack of each clock,
# over the endpoints that it captures, for setup (max) or hold (min) at one
# corner. Bounded crossings are in the worst paths below.
proc report_clock_slack {{delay max} {corner ""}} {
  set where {}
  if {$corner ne "" && [llength $::lib_corners] > 1} {
    set where [list -corner $corner]
  }
  puts [format "%-10s %10s %10s %12s %9s %10s" clock "worst (ps)" "WNS (ps)" "TNS (ps)" failing endpoints]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1000000 \
                -endpoint_path_count 1 -sort_by_slack {*}$where]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts [format "%-10s %10s %10s %12s %9d %10d" $name - - - 0 0]
      continue
    }
    puts [format "%-10s %10.1f %10.1f %12.1f %9d %10d" $name $worst [expr {min(0.0, $worst)}] \
            $total $failing [llength $ends]]
  }
}

proc report_cells {} {
  set cells 0
  set flops 0
  set scan 0
  set buffers 0
  set physical 0
  set fillers 0
  set macros 0
  set partitions 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $::partition_masters} {
      incr partitions
    } elseif {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      incr physical
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fillers
    } else {
      incr cells
      if {[string match SDF* $name]} {
        incr scan
        incr flops
      } elseif {[string match DFF* $name]} {
        incr flops
      } elseif {[string match BUF* $name] || [string match HB* $name]} {
        incr buffers
      }
    }
  }
  puts [format "cells %d  flops %d  scan flops %d  buffers %d  macros %d  partitions %d  taps %d  fillers %d" \
          $cells $flops $scan $buffers $macros $partitions $physical $fillers]
}

proc report_timing_summary {stage} {
  puts "==== $stage"
  report_cells
  report_design_area
  if {[llength $::lib_corners] > 1} {
    foreach corner $::lib_corners {
      foreach delay {max min} check {setup hold} {
        puts "---- $corner $check"
        report_clock_slack $delay $corner
      }
    }
  } else {
    report_clock_slack
  }
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -fields {slew cap fanout} \
      -format full_clock_expanded
  }
  report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded
}

# ----------------------------------------------------------------------------
# Clock cell spacing
# ----------------------------------------------------------------------------
# Clock buffers and gates draw the most current of any cell, and abutting
# ones pile it onto one stretch of rail, which set the worst drop at both
# levels. Every cell that drives a clock net is kept clock_cell_padding
# sites from its neighbours, which also keeps the widest buffers out of the
# short rows between memories.
proc pad_clock_cells {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
      }
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    error "no cell drives a clock net"
  }
  set_placement_padding -instances [get_cells $names] \
    -left $::clock_cell_padding -right $::clock_cell_padding
  puts "clock cells padded by $::clock_cell_padding sites: [llength $names]"
}

proc count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc report_stage {stage} {
  tee -file $::reports_dir/$stage.rpt [list report_timing_summary $stage]
}
