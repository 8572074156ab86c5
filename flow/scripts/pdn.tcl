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
# along both rows and columns, so every column holds bumps of both. Each
# bump feeds its own net's top strap under its pad, so the feed points for
# sign-off lie along that strap within the pad and the die.
proc top_straps {net layer} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}] \
        [expr {[$wire yMin] / $::dbu}] [expr {[$wire yMax] / $::dbu}]]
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
      foreach strap [dict get $straps $net] {
        set distance [expr {abs([lindex $strap 0] - $x)}]
        if {$distance <= $half && ($best eq "" || $distance < abs([lindex $best 0] - $x))} {
          set best $strap
        }
      }
      if {$best eq ""} {
        error [format "no %s strap on %s under the bump at (%.1f, %.1f) um" $net $bump_layer $x $y]
      }
      set strap_x [lindex $best 0]
      set name bump_${column}_${row}
      puts $bump_file [format "%s,%s,%.3f,%.3f,%.3f" $name $net $x $y $strap_x]
      set low  [expr {max($y - $half, [lindex $best 1])}]
      set high [expr {min($y + $half, [lindex $best 2])}]
      for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + $bump_feed_step}]} {
        dict lappend sources $net [format {["%s", %.3f, %.3f]} $bump_layer $strap_x $point]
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

report_stage 2_pdn
write_stage 2_pdn
