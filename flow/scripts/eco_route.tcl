# ============================================================================
# eco_route.tcl : routes and repair of the changed logic of an ECO
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
set mode   $::env(ECO_MODE)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)
read_stage $results_dir/$source.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules  $platform_dir/rcx_patterns.rules
set report $reports_dir/$target.rpt
set block  [ord::get_db_block]

# Cells of the changed logic so far, and nets that the last stage left
# without wires
set eco_cells  [eco_read_names $results_dir/$source.cells]
set route_nets [eco_read_names $results_dir/$source.nets]

proc route_changes {drc} {
  global signal_layers
  detailed_route -output_drc $drc \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  detailed_route -check_only -output_drc $drc
  set open [eco_open_nets]
  if {[llength $open] > 0} {
    error "[llength $open] nets have no wire after routing, such as [lindex $open 0]"
  }
  return [count_markers $drc]
}

# ----------------------------------------------------------------------------
# Routes of the edits
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set cells_input [eco_cells]
tee -file $report [list eco_clock_tables "input, placement estimate"]

if {[llength $route_nets] > 0} {
  global_route -start_incremental
  eco_unroute $route_nets
  global_route -end_incremental
  set markers [route_changes $reports_dir/${target}_drc.rpt]
  tee -append -file $report [list puts "eco $mode: [llength $route_nets] nets of the edits routed, $markers router markers"]
} else {
  detailed_route -check_only -output_drc $reports_dir/${target}_drc.rpt
  set markers [count_markers $reports_dir/${target}_drc.rpt]
}

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
# Hold and the electrical limits take the margins of the timing ECO after
# detailed routing. Setup is repaired up to a little under the release's
# worst slack at this stage (partition 126.9 ps, top 107.8 ps), because only
# the changed logic is free: its cones come from a synthesis that spends
# spare time on area, and would otherwise eat most of the margin that the
# release kept, while released paths, which are held, ask for nothing.
set eco_setup_margin [dict get {hase_lane 125.0 hase_gbx 100.0} $::env(LEVEL)]

proc eco_findings {} {
  set findings {}
  lassign [eco_slack] setup hold
  if {$setup ne "" && $setup < $::eco_setup_margin} {
    lappend findings [format "setup %.1f ps at SS" $setup]
  }
  foreach corner $::lib_corners {
    set slack [eco_worst_slack min $corner]
    if {$slack ne "" && $slack < $::routed_hold_margin} {
      lappend findings [format "hold %.1f ps at %s" $slack $corner]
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

# Extraction drops the router's patches, so the routed database is written
# first, and again only if the repair changes it.
write_stage $target
extract_parasitics -ext_model_file $rules -for_timing
set slack_routed [eco_slack]
set findings [eco_findings]
tee -append -file $report [list eco_clock_tables "routed, extracted"]

# ----------------------------------------------------------------------------
# Repair of the changed logic
# ----------------------------------------------------------------------------
# Every cell of the release and every net that reaches no changed cell is
# held, so the repair sizes and buffers only the changed logic and the nets
# into it. Held nets also keep the repair from padding released paths that
# meet hold narrowly. The cells of the release are locked as well, since
# the repair's own placement shifts held neighbours of its buffers by a
# site. New and resized cells are then legalized with all others locked,
# and their nets are routed again.
proc hold_released {free_cells} {
  set block [ord::get_db_block]
  set free_nets {}
  foreach name [dict keys $free_cells] {
    foreach net [eco_cell_nets [list $name]] {
      if {[[$block findNet $net] getSigType] ne "CLOCK"} {
        dict set free_nets $net 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $free_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc lock_cells {keep} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set cells_repair [eco_cells]
set repaired_nets {}
if {[llength $findings] == 0} {
  tee -append -file $report [list puts "eco $mode: nothing to fix"]
} else {
  tee -append -file $report [list puts "eco $mode: [join $findings {, }]"]
  set free {}
  set cell_nets {}
  foreach name $eco_cells {
    dict set free $name 1
    dict set cell_nets $name [eco_cell_nets [list $name]]
  }
  set held [hold_released $free]
  set locked [lock_cells $free]

  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $routed_hold_margin
  release_held $held
  unlock_cells $locked

  set changes [eco_changes $cells_repair [eco_cells]]
  set changed [concat [dict get $changes added] [dict get $changes resized]]
  lappend eco_cells {*}[dict get $changes added]
  set free {}
  foreach name $changed {
    dict set free $name 1
  }
  set locked [lock_cells $free]
  pad_clock_cells
  detailed_placement
  unlock_cells $locked

  set changes [eco_changes $cells_repair [eco_cells]]
  set repaired_nets [eco_cell_nets [concat $changed [dict get $changes moved]]]
  foreach name [dict get $changes removed] {
    lappend repaired_nets {*}[dict get $cell_nets $name]
  }
  set repaired_nets [lsort -unique $repaired_nets]
  eco_unroute $repaired_nets
  global_route -end_incremental
  set markers [route_changes $reports_dir/${target}_drc.rpt]
  tee -append -file $report [list puts [format "eco %s: %d cells new or resized, %d nets routed again, %d router markers" \
    $mode [llength $changed] [llength $repaired_nets] $markers]]
  write_stage $target
}

eco_write_names $results_dir/$target.cells $eco_cells
eco_write_names $results_dir/$target.nets {}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Before is the routed input of the repair, after its result.
extract_parasitics -ext_model_file $rules -for_timing
set slack_after [eco_slack]
set changes [eco_changes $cells_input [eco_cells]]
set moved {}
foreach name [dict get $changes moved] {
  if {$name ni $eco_cells} {
    lappend moved $name
  }
}
tee -append -file $report [list eco_clock_tables "after, extracted"]
tee -append -file $report [list eco_summary "$target, mode $mode" [list \
  "setup SS (ps)"          [lindex $slack_routed 0] [lindex $slack_after 0] \
  "hold FF (ps)"           [lindex $slack_routed 1] [lindex $slack_after 1] \
  "cells added"            "" [llength [dict get $changes added]] \
  "cells removed"          "" [llength [dict get $changes removed]] \
  "released cells moved"   "" [llength $moved] \
  "cells resized"          "" [llength [dict get $changes resized]] \
  "nets rerouted"          "" [llength [lsort -unique [concat $route_nets $repaired_nets]]] \
  "router markers"         "" $markers]]
if {$markers > 0} {
  error "$markers router markers are left"
}
if {[llength $moved] > 0} {
  error "[llength $moved] cells of the released layout moved, such as [lindex $moved 0]"
}
