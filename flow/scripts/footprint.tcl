# ============================================================================
# footprint.tcl : outline and pins taken from another layout
# ============================================================================

# DEF units and die box of the footprint, in microns
proc footprint_die {def_file} {
  set file [open $def_file]
  set units 0
  set die {}
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line - units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line - llx lly urx ury]} {
      set die [lmap value [list $llx $lly $urx $ury] {expr {double($value) / $units}}]
      break
    }
  }
  close $file
  if {$units == 0 || [llength $die] != 4} {
    error "no units or die area in $def_file"
  }
  return $die
}

# Every signal pin of the footprint, with its layer, box and place, on the
# port of the same name. A port without a pin there, or a pin without a
# port here, stops the stage.
proc footprint_pins {def_file} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set file  [open $def_file]
  set text  [read $file]
  close $file
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text - section]} {
    error "no PINS section in $def_file"
  }
  regexp {UNITS DISTANCE MICRONS (\d+)} $text - def_units
  set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]

  set placed {}
  foreach entry [split [string map {"\n    - " "\x01"} "\n$section"] "\x01"] {
    set entry [string trim $entry]
    if {$entry eq "" || [regexp {\+ SPECIAL} $entry]} {
      continue
    }
    regexp {^(\S+)} $entry - name
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry - layer x1 y1 x2 y2] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry - x y orient]} {
      error "pin $name of $def_file has no single box and place"
    }
    if {$orient ne "N" || [regexp -all {\+ LAYER} $entry] != 1} {
      error "pin $name of $def_file is not a single unrotated box"
    }
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $def_file is no port of [$block getName]"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
      [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $bpin setPlacementStatus PLACED
    lappend placed $name
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no pin in $def_file: [lrange $missing 0 9]"
  }
  puts "footprint: [llength $placed] pins from $def_file"
}

# ----------------------------------------------------------------------------
# Pins in another layout's order, on this outline
# ----------------------------------------------------------------------------
# Each signal pin of the other layout keeps its edge, layer, shape and its
# place in the order along that edge. Its position along the edge is carried
# over piecewise linearly between anchors, pairs of {there here} positions
# that the caller gives for each edge (west, east, south, north), then
# taken to the next free track of its layer, so that no pin comes closer
# than the spacing to the one before it on that edge and layer.
# Lowest and highest pin centre (um) of the ports that match a pattern
proc footprint_pin_span {def_file pattern} {
  set file [open $def_file]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text - def_units
  regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text - section
  set low  ""
  set high ""
  foreach entry [split [string map {"\n    - " "\x01"} "\n$section"] "\x01"] {
    if {![regexp {^\s*(\S+)} $entry - name] || ![string match $pattern [string map {\\ {}} $name]]} {
      continue
    }
    if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry - x y]} {
      continue
    }
    set y [expr {double($y) / $def_units}]
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
  }
  if {$low eq ""} {
    error "no pin of $def_file matches $pattern"
  }
  list $low $high
}

proc ordered_pins {def_file anchors min_spacing} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [footprint_die $def_file] old_llx old_lly old_urx old_ury
  set die   [$block getDieArea]
  set new_urx [$die xMax]
  set new_ury [$die yMax]

  set file [open $def_file]
  set text [read $file]
  close $file
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text - section]} {
    error "no PINS section in $def_file"
  }
  regexp {UNITS DISTANCE MICRONS (\d+)} $text - def_units
  set scale [expr {double($dbu) / $def_units}]

  # Pins of each edge, in their order there
  set edges [dict create west {} east {} south {} north {}]
  foreach entry [split [string map {"\n    - " "\x01"} "\n$section"] "\x01"] {
    set entry [string trim $entry]
    if {$entry eq "" || [regexp {\+ SPECIAL} $entry]} {
      continue
    }
    regexp {^(\S+)} $entry - name
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry - layer x1 y1 x2 y2] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry - x y orient] ||
        $orient ne "N" || [regexp -all {\+ LAYER} $entry] != 1} {
      error "pin $name of $def_file is not a single unrotated box"
    }
    set name [string map {\\ {}} $name]
    set x_um [expr {double($x) / $def_units}]
    set y_um [expr {double($y) / $def_units}]
    set gaps [dict create west [expr {$x_um - $old_llx}] east [expr {$old_urx - $x_um}] \
                          south [expr {$y_um - $old_lly}] north [expr {$old_ury - $y_um}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
    set along [expr {$edge in {west east} ? $y_um : $x_um}]
    dict lappend edges $edge [list $along $name $layer [list $x1 $y1 $x2 $y2] $x $y]
  }

  set placed {}
  foreach edge {west east south north} {
    set pins [lsort -real -index 0 [dict get $edges $edge]]
    if {[llength $pins] == 0} {
      continue
    }
    if {![dict exists $anchors $edge]} {
      error "no anchors for the $edge edge, which holds [llength $pins] pins"
    }
    set points [dict get $anchors $edge]
    set horizontal [expr {$edge in {west east}}]
    set last_any -1
    set last_layer [dict create]
    foreach pin $pins {
      lassign $pin along name layer box x y
      set target [anchor_map $points $along]
      set tracks [$block findTrackGrid [$tech findLayer $layer]]
      set grid [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}]
      set origin [lindex $grid 0]
      set pitch [expr {[lindex $grid 1] - $origin}]
      set index [expr {int(round(($target * $dbu - $origin) / double($pitch)))}]
      set floor_any [expr {$last_any + 1}]
      set floor_layer [expr {[dict exists $last_layer $layer] ?
                             [dict get $last_layer $layer] + round($min_spacing * $dbu) : -1}]
      while {$origin + $index * $pitch < max($floor_any, $floor_layer)} {
        incr index
      }
      if {$index < 0 || $index >= [llength $grid]} {
        error "pin $name runs off the $edge edge"
      }
      set position [expr {$origin + $index * $pitch}]
      set last_any $position
      dict set last_layer $layer $position

      # Depth into the die as in the other layout, from this die's edge
      switch $edge {
        west  {set px [expr {round($x * $scale)}]; set py $position}
        east  {set px [expr {$new_urx - round(($old_urx * $def_units - $x) * $scale)}]; set py $position}
        south {set px $position; set py [expr {round($y * $scale)}]}
        north {set px $position; set py [expr {$new_ury - round(($old_ury * $def_units - $y) * $scale)}]}
      }
      lassign $box x1 y1 x2 y2
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pin $name of $def_file is no port of [$block getName]"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {$px + round($x1 * $scale)}] [expr {$py + round($y1 * $scale)}] \
        [expr {$px + round($x2 * $scale)}] [expr {$py + round($y2 * $scale)}]
      $bpin setPlacementStatus PLACED
      lappend placed $name
    }
    puts [format "pin order: %d pins on the %s edge" [llength $pins] $edge]
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no pin in $def_file: [lrange $missing 0 9]"
  }
}

# Piecewise linear map through {there here} pairs in rising order, held at
# the end pairs beyond them
proc anchor_map {points value} {
  lassign [lindex $points 0] low_there low_here
  if {$value <= $low_there} {
    return [expr {$low_here + $value - $low_there}]
  }
  foreach point [lrange $points 1 end] {
    lassign $point there here
    if {$value <= $there} {
      return [expr {$low_here + ($value - $low_there) * ($here - $low_here) / double($there - $low_there)}]
    }
    set low_there $there
    set low_here  $here
  }
  return [expr {$low_here + $value - $low_there}]
}
