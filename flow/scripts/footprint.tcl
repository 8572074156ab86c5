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
