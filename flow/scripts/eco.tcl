# ============================================================================
# eco.tcl : last timing and electrical fixes on the routed level
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
set mode   $::env(ECO_MODE)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
read_stage $results_dir/$source.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules  $platform_dir/rcx_patterns.rules
set report $reports_dir/$target.rpt

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at both, against the same
# margins that the repair after detailed routing keeps.
proc worst_slack_at {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc eco_findings {} {
  set findings {}
  set setup [worst_slack_at max SS]
  if {$setup ne "" && $setup < $::routed_setup_margin} {
    lappend findings [format "setup %.1f ps at SS" $setup]
  }
  foreach corner $::lib_corners {
    set hold [worst_slack_at min $corner]
    if {$hold ne "" && $hold < $::routed_hold_margin} {
      lappend findings [format "hold %.1f ps at %s" $hold $corner]
    }
  }
  foreach {check count} [list slew [sta::max_slew_violation_count] \
                             capacitance [sta::max_capacitance_violation_count] \
                             fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      lappend findings "$count $check violations"
    }
  }
  return $findings
}

proc report_eco {title} {
  puts "==== $title, mode $::mode"
  foreach corner $::lib_corners {
    foreach delay {max min} check {setup hold} {
      puts "---- $corner $check"
      report_clock_slack $delay $corner
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts [format "slew %d  capacitance %d  fanout %d violations" [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Extraction drops the router's patches, so a database with nothing to fix
# is copied rather than written from this session.
extract_parasitics -ext_model_file $rules -for_timing
set findings [eco_findings]
tee -file $report [list report_eco "before"]

if {[llength $findings] == 0} {
  tee -append -file $report [list puts "eco $mode: nothing to fix"]
  foreach suffix {odb def v} {
    file copy -force $results_dir/$source.$suffix $results_dir/$target.$suffix
  }
  exit
}
tee -append -file $report [list puts "eco $mode: [join $findings {, }]"]

# ----------------------------------------------------------------------------
# Fixes
# ----------------------------------------------------------------------------
# Every cell that is there now is recorded, so that afterwards only new and
# resized cells are legalized and only their nets are routed again.
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $routed_hold_margin

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}

# Unchanged cells stay where they are while the new and resized ones are
# legalized, and are free again afterwards.
pad_clock_cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [lindex $before($name) 1] eq [$inst getLocation]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
tee -append -file $report [list puts "eco $mode: [llength $changed] cells new or resized, [dict size $nets] nets routed again"]

global_route -end_incremental
detailed_route -output_drc $reports_dir/${target}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
detailed_route -check_only -output_drc $reports_dir/${target}_drc.rpt
tee -append -file $report [list puts "eco $mode: [count_markers $reports_dir/${target}_drc.rpt] router markers"]

write_stage $target
extract_parasitics -ext_model_file $rules -for_timing
tee -append -file $report [list report_eco "after"]
