# ============================================================================
# floorplan.tcl : die, memories, taps, tracks and pins
# ============================================================================

source [file dirname [info script]]/common.tcl

read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [expr {1.0 / [ord::dbu_to_microns 1]}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# ----------------------------------------------------------------------------
# Core size from the synthesized cells and the memories
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_target / $core_aspect)}] $row_height]
set core_width  [snap [expr {$core_target / $core_height}] $site_width]

# A footprint fixes the die instead, and the core keeps the margin inside it.
set footprint [expr {[info exists ::env(FOOTPRINT_DEF)] ? $::env(FOOTPRINT_DEF) : ""}]
if {$footprint ne ""} {
  source [file dirname [info script]]/footprint.tcl
  lassign [footprint_die $footprint] die_llx die_lly die_urx die_ury
  set core_width  [expr {$die_urx - $die_llx - 2 * $core_margin}]
  set core_height [expr {$die_ury - $die_lly - 2 * $core_margin}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_llx    $core_margin
set core_lly    $core_margin
set core_urx    [expr {$core_margin + $core_width}]
set core_ury    [expr {$core_margin + $core_height}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Each group is a row of memories along one core edge. The pins of each face
# along the row into the pin channel of its neighbour, and the last one faces
# the open core. The row starts at the inset from the outer core edge.
proc place_memory_row {group} {
  lassign $group pattern master edge half orientation
  set block [ord::get_db_block]
  set dbu   [expr {1.0 / [ord::dbu_to_microns 1]}]

  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend members [$inst getName]
    }
  }
  set members [lsort -dictionary $members]
  if {[llength $members] == 0} {
    error "no memory matches $pattern"
  }

  set mref   [[ord::get_db] findMaster $master]
  set width  [expr {[$mref getWidth] / $dbu}]
  set height [expr {[$mref getHeight] / $dbu}]
  set count  [llength $members]
  set span   [expr {$count * $width + ($count - 1) * $::pin_channel}]

  if {$half eq "west"} {
    set x [expr {$::core_llx + $::interleaver_inset}]
  } else {
    set x [expr {$::core_urx - $::buffer_inset - $span}]
  }
  set x [snap_down $x $::site_width]
  set centre [expr {($::core_llx + $::core_urx) / 2.0}]
  if {($half eq "west" && $x + $span > $centre) || ($half eq "east" && $x < $centre)} {
    error "memories $pattern need [format %.2f $span] um and leave the $half half of the core"
  }
  if {$edge eq "north"} {
    set y [snap_down [expr {$::core_ury - $height}] $::macro_grid_y]
  } else {
    set y [expr {ceil($::core_lly / $::macro_grid_y - 1e-6) * $::macro_grid_y}]
  }

  foreach name $members {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "memory %-40s %-6s %8.3f %8.3f %8.3f %8.3f" $name $orientation \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    set x [snap [expr {$x + $width + $::pin_channel}] $::site_width]
  }
  return $count
}

set placed [expr {[place_memory_row $interleaver_memories] + [place_memory_row $buffer_memories]}]
if {$placed != [llength $macros]} {
  error "$placed of [llength $macros] memories placed"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique $names]
}

set west [port_names $west_pins]
set east [port_names $east_pins]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
foreach bus $ordered_buses {
  set bits {}
  foreach port [get_ports $bus\[*\]] {
    lappend bits [get_name $port]
  }
  set_io_pin_constraint -pin_names [lsort -dictionary $bits] -group -order
}
# Spread the busier edge over its whole length, so that no bus is packed
# into a short stretch of the edge.
set busiest [expr {max([llength $west], [llength $east])}]
set pin_spacing [snap_down [expr {($die_height - 2 * $corner_keepout) / $busiest}] 0.048]
set pin_order [expr {[info exists ::env(PIN_ORDER_DEF)] ? $::env(PIN_ORDER_DEF) : ""}]
if {$footprint ne ""} {
  footprint_pins $footprint
} elseif {$pin_order ne ""} {
  # The other layout's pins between the corner keep-outs of each edge go
  # to the same share of this edge.
  source [file dirname [info script]]/footprint.tcl
  lassign [footprint_die $pin_order] - - old_width old_height
  set anchors {}
  foreach edge {west east} {
    dict set anchors $edge [list [list $corner_keepout $corner_keepout] \
      [list [expr {$old_height - $corner_keepout}] [expr {$die_height - $corner_keepout}]]]
  }
  foreach edge {south north} {
    dict set anchors $edge [list [list $corner_keepout $corner_keepout] \
      [list [expr {$old_width - $corner_keepout}] [expr {$die_width - $corner_keepout}]]]
  }
  ordered_pins $pin_order $anchors $pin_order_spacing
} else {
  place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance $corner_keepout \
    -min_distance $pin_spacing
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts [format "synthesized cells %.1f um2, memories %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f %%" \
        $core_width $core_height $die_width $die_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

report_stage 1_floorplan
write_stage 1_floorplan
