# ============================================================================
# eco_report.tcl : slack and change counts of the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup is judged at the slow corner and hold at the fast one, as in the
# timing ECO after detailed routing.
proc eco_worst_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc eco_slack {} {
  list [eco_worst_slack max SS] [eco_worst_slack min FF]
}

proc eco_clock_tables {title} {
  puts "---- $title"
  foreach corner {SS FF} delay {max min} check {setup hold} {
    puts "$corner $check"
    report_clock_slack $delay $corner
  }
  puts [format "slew %d  capacitance %d  fanout %d violations" [sta::max_slew_violation_count] \
          [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Master, location and orientation of every cell but the fillers, which the
# ECO takes out and puts back.
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# added, removed, moved and resized cells between two eco_cells
proc eco_changes {before after} {
  set added {}
  set removed {}
  set moved {}
  set resized {}
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} {
      lappend resized $name
    }
    if {[lrange $old 1 2] ne [lrange $cell 1 2]} {
      lappend moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  dict create added $added removed $removed moved $moved resized $resized
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
# Signal nets of a list of cells, by name
proc eco_cell_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict keys $nets
}

# Wires of the named nets are taken out, so that the router lays them
# anew; returns how many had a wire.
proc eco_unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Signal nets with two or more pins and no wire
proc eco_open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  return $open
}

# ----------------------------------------------------------------------------
# Name lists between stages
# ----------------------------------------------------------------------------
proc eco_write_names {path names} {
  set file [open $path w]
  foreach name [lsort -unique $names] {
    puts $file $name
  }
  close $file
}

proc eco_read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# rows: label, value before (or ""), value after
proc eco_summary {stage rows} {
  puts "==== $stage"
  puts [format "%-28s %10s %10s" "" before after]
  foreach {label before after} $rows {
    foreach value {before after} {
      set text [set $value]
      if {[string is double -strict $text] && ![string is integer -strict $text]} {
        set $value [format %+.1f $text]
      }
    }
    puts [format "%-28s %10s %10s" $label $before $after]
  }
}
