# ============================================================================
# pdn.tcl : rails, straps, macro grids and bumps
# ============================================================================

source [file dirname [info script]]/common.tcl
read_stage $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [expr {1.0 / [ord::dbu_to_microns 1]}]

proc add_connects {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch > 0} {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    }
  }
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 follow the rows and the straps climb from there. The top
# straps are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with $grid_starts_with
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}
foreach strap $core_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_connects core $core_connects

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------
# The memories' supply pins are M4 bars across their full width. The core's
# M5 straps run on over each memory and drop a via onto every bar they
# cross. A level whose settings give memory straps adds denser M5 straps
# over each memory, because the bars are thin and a memory draws as much as
# a few hundred cells.
set grid_halo [expr {[info exists memory_grid_halo] ? $memory_grid_halo : $macro_halo}]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -orient $allowed_orientations -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
if {[info exists memory_straps]} {
  foreach strap $memory_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_connects memories $memory_connects

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# A partition's supply pins are its M6 straps. The core's M7 straps cross
# them and drop via arrays at the cut pitch that the kit's V6 spacing needs.
if {[llength $partition_masters] > 0} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo] \
    -starts_with $grid_starts_with
  if {[info exists partition_straps]} {
    foreach strap $partition_straps {
      lassign $strap layer width spacing pitch offset
      add_pdn_stripe -grid partitions -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
  }
  add_connects partitions $partition_connects
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bumps stand on a grid from the die's origin and alternate the two nets
# along both rows and columns, so every column holds bumps of both. A bump's
# pad lands on every top strap of its own net that lies wholly under it, so
# the feed points for sign-off lie along those straps within the pad and the
# die.
proc top_straps {net layer} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}] \
        [expr {[$wire yMin] / $::dbu}] [expr {[$wire yMax] / $::dbu}] \
        [expr {([$wire xMax] - [$wire xMin]) / $::dbu}]]
    }
  }
  return $centres
}

if {[info exists bump_pitch]} {
  set die [$block getDieArea]
  set die_width  [expr {[$die xMax] / $dbu}]
  set die_height [expr {[$die yMax] / $dbu}]
  set straps [dict create VDD [top_straps VDD $bump_layer] VSS [top_straps VSS $bump_layer]]
  set half [expr {$bump_pad / 2.0}]

  set bump_file   [open $results_dir/bumps.csv w]
  set source_file [open $results_dir/power_sources.toml w]
  puts $bump_file "bump,net,x_um,y_um,strap_x_um"
  puts $source_file "# feed points of the bumps along the $bump_layer strap under each pad"
  set sources [dict create]
  set columns [dict create]
  set column 0
  for {set x 0.0} {$x <= $die_width + 1e-6} {set x [expr {$x + $bump_pitch}]} {
    set row 0
    for {set y 0.0} {$y <= $die_height + 1e-6} {set y [expr {$y + $bump_pitch}]} {
      set net [lindex $bump_nets [expr {($column + $row) % [llength $bump_nets]}]]
      set best ""
      set landed {}
      foreach strap [dict get $straps $net] {
        set distance [expr {abs([lindex $strap 0] - $x)}]
        if {$distance <= $half && ($best eq "" || $distance < abs([lindex $best 0] - $x))} {
          set best $strap
        }
        if {$distance + [lindex $strap 3] / 2.0 <= $half + 1e-6} {
          lappend landed $strap
        }
      }
      if {$best eq ""} {
        error [format "no %s strap on %s under the bump at (%.1f, %.1f) um" $net $bump_layer $x $y]
      }
      if {$best ni $landed} {
        lappend landed $best
      }
      set name bump_${column}_${row}
      puts $bump_file [format "%s,%s,%.3f,%.3f,%.3f" $name $net $x $y [lindex $best 0]]
      foreach strap [lsort -real -index 0 $landed] {
        set low  [expr {max($y - $half, [lindex $strap 1])}]
        set high [expr {min($y + $half, [lindex $strap 2])}]
        for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + $bump_feed_step}]} {
          dict lappend sources $net [format {["%s", %.3f, %.3f]} $bump_layer [lindex $strap 0] $point]
        }
      }
      dict set columns $net $column 1
      incr row
    }
    incr column
  }
  dict for {net points} $sources {
    puts $source_file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  }
  close $bump_file
  close $source_file
  foreach net $bump_nets {
    set count [expr {[dict exists $columns $net] ? [dict size [dict get $columns $net]] : 0}]
    puts "bump columns on $net: $count"
    if {$count < $bump_columns_per_net} {
      error "$net has bumps in $count columns, fewer than $bump_columns_per_net"
    }
  }
}

# ----------------------------------------------------------------------------
# Partition feed points
# ----------------------------------------------------------------------------
# A partition's own sign-off is fed where the top's straps cross its supply
# pins, at the partition's place in this floorplan. Every copy must see the
# same crossings, so that one set of points serves the partition.
if {[llength $partition_masters] > 0} {
  set strap_layer [lindex [lindex $partition_connects 0] 1]
  set pin_layer   [lindex [lindex $partition_connects 0] 0]
  set copies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is not placed R0"
    }
    lassign [$inst getLocation] origin_x origin_y
    set origin_x [expr {$origin_x / $dbu}]
    set origin_y [expr {$origin_y / $dbu}]
    set points [dict create]
    foreach net $bump_nets {
      set straps [top_straps $net $strap_layer]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $net} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $pin_layer} {
              continue
            }
            set pin_y  [expr {($origin_y * $dbu + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
            set pin_x0 [expr {$origin_x + [$box xMin] / $dbu}]
            set pin_x1 [expr {$origin_x + [$box xMax] / $dbu}]
            foreach strap [lsort -real -index 0 $straps] {
              lassign $strap strap_x strap_y0 strap_y1
              if {$strap_x < $pin_x0 || $strap_x > $pin_x1 || $pin_y < $strap_y0 || $pin_y > $strap_y1} {
                continue
              }
              dict lappend points $net [format {["%s", %.3f, %.3f]} $pin_layer \
                [expr {$strap_x - $origin_x}] [expr {$pin_y - $origin_y}]]
            }
          }
        }
      }
      if {![dict exists $points $net]} {
        error "no $strap_layer strap of $net crosses the $pin_layer pins of [$inst getName]"
      }
    }
    lappend copies [$inst getName] $points
  }
  set first [lindex $copies 1]
  foreach {name points} $copies {
    foreach net $bump_nets {
      if {[lsort [dict get $points $net]] ne [lsort [dict get $first $net]]} {
        error "$name has other feed points on $net than [lindex $copies 0]"
      }
    }
  }
  set source_file [open $results_dir/partition_sources.toml w]
  puts $source_file "# feed points of each partition where the $strap_layer straps cross its $pin_layer pins"
  foreach net $bump_nets {
    set sorted [lsort -real -index 2 [lsort -real -index 1 [lmap point [dict get $first $net] {
      string map {\[ "" \] "" \" "" , ""} $point}]]]
    set formatted [lmap point $sorted {format {["%s", %.3f, %.3f]} {*}$point}]
    puts $source_file "sources.$net = \[\n  [join $formatted ",\n  "]\n\]"
    puts "partition feed points on $net: [llength $formatted]"
  }
  close $source_file
}

report_stage 2_pdn
write_stage 2_pdn
