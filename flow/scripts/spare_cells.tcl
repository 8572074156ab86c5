# ============================================================================
# spare_cells.tcl : spare groups placed and tied on legal rows
# ============================================================================

# The sites file holds one line a cell (name, master, place, row
# orientation) and one a tie net (name, driver pin, loads). Every input of
# a spare must end on a tie net, and no output may drive a net. Cells and
# tie nets are not to be touched, or the repairs would split the tie nets
# and give each load a tie cell of its own.
proc place_spare_groups {sites_file} {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set orients {N R0 FS MX S R180 FN MY}
  set cells   {}
  set nets    {}

  # A level whose rows fill up keeps its groups FIRM, so that later
  # legalization cannot pull a group apart beyond its reach.
  set status  [expr {[info exists ::spare_placement_status] ? $::spare_placement_status : "PLACED"}]

  set file [open $sites_file]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
      cell {
        lassign $fields - name master x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient [dict get $orients $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        lappend cells $name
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
        lappend nets $name
      }
      default {
        error "unknown line in $sites_file: $line"
      }
    }
  }
  close $file
  global_connect

  set faults {}
  foreach name $cells {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {[$term isInputSignal] && $net eq "NULL"} {
        lappend faults "$name/[[$term getMTerm] getName] is open"
      }
      if {[$term isOutputSignal] && $net ne "NULL" && [lsearch -exact $nets [$net getName]] < 0} {
        lappend faults "$name/[[$term getMTerm] getName] drives [$net getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "the spares have [llength $faults] faults: [join [lrange $faults 0 9] {, }]"
  }

  foreach name $cells {
    [$block findInst $name] setDoNotTouch 1
  }
  foreach name $nets {
    [$block findNet $name] setDoNotTouch 1
  }
  puts "spares: [llength $cells] cells and [llength $nets] tie nets placed"
  return [list $cells $nets]
}
