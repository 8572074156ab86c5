# ============================================================================
# spare_place.tcl : spare groups placed, tied and routed
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
read_stage $::env(SPARE_BASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage  s1_spares
set report $reports_dir/$stage.rpt
set rules  $platform_dir/rcx_patterns.rules
set block  [ord::get_db_block]
set db     [ord::get_db]

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
set slack_before [eco_slack]
tee -file $report [list eco_clock_tables "released layout, extracted"]

remove_fillers
set cells_before [eco_cells]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ----------------------------------------------------------------------------
# Spare cells and tie nets
# ----------------------------------------------------------------------------
# The free sites come from the query of the released rows and cells, which
# writes one line a cell (name, master, place, row orientation) and one a
# tie net (name, driver pin, loads).
set orients {N R0 FS MX S R180 FN MY}
set spare_cells {}
set spare_nets  {}
global_route -start_incremental

set file [open $::env(SPARE_SITES)]
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master x y orient
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient [dict get $orients $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spare_cells $name
    }
    net {
      lassign $fields - name driver loads
      set net [odb::dbNet_create $block $name]
      foreach pin [concat [list $driver] [split $loads " "]] {
        lassign [split $pin /] cell term
        set iterm [[$block findInst $cell] findITerm $term]
        if {$iterm eq "NULL"} {
          error "$cell has no pin $term"
        }
        $iterm connect $net
      }
      lappend spare_nets $name
    }
  }
}
close $file
global_connect

# Every input of a spare is on a tie net, and no output is connected.
set faults {}
foreach name $spare_cells {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && $net eq "NULL"} {
      lappend faults "$name/[[$term getMTerm] getName] is open"
    }
    if {[$term isOutputSignal] && $net ne "NULL" && [lsearch -exact $spare_nets [$net getName]] < 0} {
      lappend faults "$name/[[$term getMTerm] getName] drives [$net getName]"
    }
  }
}
if {[llength $faults] > 0} {
  error "the spares have [llength $faults] faults: [join [lrange $faults 0 9] {, }]"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the tie nets
# ----------------------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc $reports_dir/${stage}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
detailed_route -check_only -output_drc $reports_dir/${stage}_drc.rpt
set markers [count_markers $reports_dir/${stage}_drc.rpt]
set open [eco_open_nets]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_stage $stage
eco_write_names $results_dir/$stage.cells $spare_cells
eco_write_names $results_dir/$stage.nets $spare_nets

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
set slack_after [eco_slack]
set changes [eco_changes $cells_before [eco_cells]]
tee -append -file $report [list eco_clock_tables "spares placed and tied, extracted"]
tee -append -file $report [list eco_summary $stage [list \
  "setup SS (ps)"          [lindex $slack_before 0] [lindex $slack_after 0] \
  "hold FF (ps)"           [lindex $slack_before 1] [lindex $slack_after 1] \
  "cells added"            "" [llength [dict get $changes added]] \
  "cells removed"          "" [llength [dict get $changes removed]] \
  "cells moved"            "" [llength [dict get $changes moved]] \
  "cells resized"          "" [llength [dict get $changes resized]] \
  "tie nets"               "" [llength $spare_nets] \
  "router markers"         "" $markers \
  "nets without wire"      "" [llength $open]]]
if {$markers > 0 || [llength $open] > 0} {
  error "$markers router markers and [llength $open] nets without wire are left"
}
foreach kind {removed moved resized} {
  if {[llength [dict get $changes $kind]] > 0} {
    error "[llength [dict get $changes $kind]] cells of the released layout were $kind"
  }
}
