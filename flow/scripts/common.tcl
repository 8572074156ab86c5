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
# One corner is read a session. Setup is judged at the slow corner, which is
# the default; the fast and typical ones serve the partition's timing views.
# The register files ship a typical view alone, which the constraints derate.
set lib_corner [expr {[info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS"}]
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
foreach flavor $threshold_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set views [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${lib_corner}_nldm_2*]]
    read_liberty [lindex $views 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
foreach master $partition_masters {
  read_liberty $build_dir/$master/abstract/${master}_[string tolower $lib_corner].lib
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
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
# Worst setup slack, worst negative slack and total negative slack of each
# clock, over the endpoints that it captures. Bounded crossings are in the
# worst paths below.
proc report_clock_slack {} {
  puts [format "%-10s %10s %10s %12s %9s %10s" clock "worst (ps)" "WNS (ps)" "TNS (ps)" failing endpoints]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -group_path_count 1000000 \
                -endpoint_path_count 1 -sort_by_slack]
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
  set macros 0
  set partitions 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $::partition_masters} {
      incr partitions
    } elseif {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      incr physical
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
  puts [format "cells %d  flops %d  scan flops %d  buffers %d  macros %d  partitions %d  taps %d" \
          $cells $flops $scan $buffers $macros $partitions $physical]
}

proc report_timing_summary {stage} {
  puts "==== $stage"
  report_cells
  report_design_area
  report_clock_slack
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -fields {slew cap fanout} \
      -format full_clock_expanded
  }
}

proc report_stage {stage} {
  tee -file $::reports_dir/$stage.rpt [list report_timing_summary $stage]
}
