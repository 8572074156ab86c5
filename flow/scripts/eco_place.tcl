# ============================================================================
# eco_place.tcl : netlist edits of an ECO and placement of the new cells
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
read_stage $::env(ECO_BASE)
set stage  e1_netlist
set report $reports_dir/$stage.rpt
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set slack_before [eco_slack]
tee -file $report [list eco_clock_tables "released layout, extracted"]

remove_fillers
set cells_before [eco_cells]
set nets_before {}
foreach inst [$block getInsts] {
  set names {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  dict set nets_before [$inst getName] $names
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
source $::env(ECO_EDITS)

# The edit script lists the nets whose pins it changed. The nets of cells
# that it swept lose a pin too and keep a stub of wire, so they are routed
# again as well.
set cells_after [eco_cells]
set changes [eco_changes $cells_before $cells_after]
set touched $::eco_touched_nets
foreach name [dict get $changes removed] {
  lappend touched {*}[dict get $nets_before $name]
}
lappend touched {*}[eco_cell_nets $::eco_new_insts]
set touched [lsort -unique $touched]

# Every input of a new cell is wired, and every touched net has one driver.
set faults {}
foreach name $::eco_new_insts {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
      lappend faults "$name/[[$term getMTerm] getName] is open"
    }
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr drivers
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    lappend faults "$name has $drivers drivers"
  }
}
if {[llength $faults] > 0} {
  error "the edits leave [llength $faults] faults: [join [lrange $faults 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell goes to the mean centre of the placed cells on its nets. A
# cell whose nets reach only new cells waits until those have a place. Nets
# of over mean_fanout_limit pins, such as the scan enable's trunk, would
# pull a cell to the middle of the die and are left out.
set mean_fanout_limit 64
set means   {}
set pending {}
foreach name $::eco_new_insts {
  lappend pending [$block findInst $name]
}
while {[llength $pending] > 0} {
  set spots {}
  set waiting {}
  foreach inst $pending {
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > $mean_fanout_limit} {
        continue
      }
      foreach other $others {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$cell getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
    } else {
      lappend spots $inst [expr {$x / $count}] [expr {$y / $count}]
    }
  }
  if {[llength $spots] == 0} {
    error "[llength $waiting] new cells reach no placed cell, such as [[lindex $waiting 0] getName]"
  }
  foreach {inst x y} $spots {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    dict set means [$inst getName] [$inst getLocation]
  }
  set pending $waiting
}

# Unchanged cells are locked while the new ones are legalized, and placed
# again afterwards. Taps and memories keep the status they had.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_clock_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

write_stage $stage
eco_write_names $results_dir/$stage.cells $::eco_new_insts
eco_write_names $results_dir/$stage.nets $touched

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Distance of each new cell from its mean place after legalization
set dbu     [expr {1.0 / [ord::dbu_to_microns 1]}]
set total   0.0
set largest {0.0 -}
dict for {name mean} $means {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {(abs($x - [lindex $mean 0]) + abs($y - [lindex $mean 1])) / $dbu}]
  set total [expr {$total + $distance}]
  if {$distance > [lindex $largest 0]} {
    set largest [list $distance $name]
  }
}
set displacement [format "mean %.2f um, largest %.2f um (%s)" [expr {$total / max(1, [dict size $means])}] {*}$largest]

# The new nets have no wires yet, so the placement estimate times them.
# The constraints are read again, since the new registers were not there
# when their crossings' exceptions were read.
set changes [eco_changes $cells_before [eco_cells]]
read_constraints
estimate_parasitics -placement
set slack_after [eco_slack]
tee -append -file $report [list eco_clock_tables "edited and placed, placement estimate"]
tee -append -file $report [list eco_summary $stage [list \
  "setup SS (ps)"         [lindex $slack_before 0] [lindex $slack_after 0] \
  "hold FF (ps)"          [lindex $slack_before 1] [lindex $slack_after 1] \
  "cells added"           "" [llength [dict get $changes added]] \
  "cells removed"         "" [llength [dict get $changes removed]] \
  "cells moved"           "" [llength [dict get $changes moved]] \
  "cells resized"         "" [llength [dict get $changes resized]] \
  "nets to route again"   "" [llength $touched]]]
tee -append -file $report [list puts "new cells legalized: $displacement"]
if {[llength [dict get $changes moved]] > 0} {
  error "[llength [dict get $changes moved]] cells of the released layout moved"
}
