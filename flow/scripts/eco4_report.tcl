# ============================================================================
# eco4_report.tcl : slack, cell slack histogram and clock masters
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
read_stage $::env(ECO4_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set title $::env(ECO4_TITLE)

# ----------------------------------------------------------------------------
# Cell slack
# ----------------------------------------------------------------------------
# Each cell counts with the worst setup slack at SS over its pins, that is
# of the worst path through it. Bin edges in ps; 42.3 is the kept margin.
set edges {0 20 42.3 60 80 100 150 200 300}
proc bin_of {slack} {
  set index 0
  foreach edge $::edges {
    if {$slack < $edge} {
      return $index
    }
    incr index
  }
  return $index
}

proc cell_histogram {} {
  set counts [lrepeat [expr {[llength $::edges] + 2}] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [$master isBlock]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && [string is double -strict $slack] && $slack < 1e29 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    set index [expr {$worst eq "" ? [llength $::edges] + 1 : [bin_of $worst]}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  set low "below"
  puts [format "%-22s %8s" "setup slack SS (ps)" cells]
  foreach edge $::edges count [lrange $counts 0 end-2] {
    puts [format "%-22s %8d" "$low $edge" $count]
    set low "$edge to"
  }
  puts [format "%-22s %8d" "[lindex $::edges end] and above" [lindex $counts end-1]]
  puts [format "%-22s %8d" "no timed path" [lindex $counts end]]
  set above 0
  for {set index 3} {$index <= [llength $::edges]} {incr index} {
    incr above [lindex $counts $index]
  }
  puts [format "cells above 42.3 ps: %d" $above]
}

# ----------------------------------------------------------------------------
# Clock tree and registers
# ----------------------------------------------------------------------------
proc clock_masters {} {
  set tree {}
  set registers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[$term isOutputSignal] && ![[$inst getMaster] isBlock]} {
        dict incr tree $master
      } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        dict incr registers $master
      }
    }
  }
  puts "clock tree cells:"
  dict for {master count} $tree {
    puts [format "  %-24s %6d" $master $count]
  }
  puts "registers:"
  dict for {master count} $registers {
    puts [format "  %-24s %6d" $master $count]
  }
}

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------
# The port budgets count from it, so a change of the tree moves them.
proc mean_arrivals {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "mean clock arrival %-9s SS %7.1f ps  FF %7.1f ps" $name \
            [mean_clock_arrival $name SS] [mean_clock_arrival $name FF]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(ECO4_REPORT) w]
close $report
tee -append -file $::env(ECO4_REPORT) [list puts "==== summary $title"]
tee -append -file $::env(ECO4_REPORT) [list eco_clock_tables $title]
tee -append -file $::env(ECO4_REPORT) cell_histogram
tee -append -file $::env(ECO4_REPORT) clock_masters
tee -append -file $::env(ECO4_REPORT) mean_arrivals
tee -append -file $::env(ECO4_REPORT) [list puts "==== end"]
tee -append -file $::env(ECO4_REPORT) [list report_checks -path_delay max -corner SS -group_path_count 3 -fields {slew cap fanout}]
tee -append -file $::env(ECO4_REPORT) [list report_checks -path_delay min -corner FF -group_path_count 3 -fields {slew cap fanout}]
