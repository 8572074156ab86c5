# ============================================================================
# floorplan_top.tcl : partition stack, lane bands, taps and pins
# ============================================================================

source [file dirname [info script]]/common.tcl

read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {1.0 / [ord::dbu_to_microns 1]}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc microns {value} {
  expr {$value / $::dbu}
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "place %-44s %-4s %9.3f %9.3f %9.3f %9.3f" $name $orientation \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# The top's own cells, memories and partitions
# ----------------------------------------------------------------------------
set cell_area   0.0
set memory_area 0.0
set memories    {}
set partitions  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] in $partition_masters} {
    lappend partitions [$inst getName]
  } elseif {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
    lappend memories [$inst getName]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != [llength $lane_partitions]} {
  error "found partitions {$partitions}, expected {$lane_partitions}"
}
foreach name $lane_partitions {
  if {$name ni $partitions} {
    error "no partition $name"
  }
}

set partition_master [[[$block findInst [lindex $lane_partitions 0]] getMaster] getName]
set partition_ref    [$db findMaster $partition_master]
set partition_width  [microns [$partition_ref getWidth]]
set partition_height [microns [$partition_ref getHeight]]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
# The partitions stack north to south against the east side of the core,
# with a strip of rows between them and the east core edge. The partitions
# stand on the grid of the M4 and M6 tracks, so that their pins lie on the
# top's tracks, and the channels come to the next step of that grid. The
# west column takes the top's own cells and memories at the column's
# utilization over the height of the stack.
set lanes          [llength $lane_partitions]
set partition_step [snap_up [expr {$partition_height + $partition_channel}] $partition_grid_y]
set channel        [expr {$partition_step - $partition_height}]
set stack_height   [expr {($lanes - 1) * $partition_step + $partition_height}]

set core_llx  $core_margin
set core_lly  $core_margin
set stack_lly [snap_up $core_lly $partition_grid_y]
set core_ury  [expr {$core_lly + [snap_up [expr {$stack_lly + $stack_height - $core_lly}] $row_height]}]
set core_height [expr {$core_ury - $core_lly}]

set column_width [snap_up [expr {($cell_area + $memory_area) / ($column_utilization * $core_height)}] $site_width]

# A footprint fixes the die instead, and the column takes what the stack
# and the east strip leave of it.
set footprint [expr {[info exists ::env(FOOTPRINT_DEF)] ? $::env(FOOTPRINT_DEF) : ""}]
if {$footprint ne ""} {
  source [file dirname [info script]]/footprint.tcl
  lassign [footprint_die $footprint] die_llx die_lly die_urx die_ury
  set core_urx [expr {$die_urx - $core_margin}]
  set stack_llx [snap_down [expr {$core_urx - $east_strip - $partition_halo - $partition_width}] $site_width]
  set column_width [expr {$stack_llx - $partition_halo - $core_llx}]

  # A stack of partitions shorter than the footprint's stands where each
  # lane's host and line pins of the footprint lie level with its
  # partition, midway in the room that they leave.
  set old_partition [file join [file dirname $footprint] ${partition_master}_footprint.def]
  lassign [footprint_die $old_partition] - - - old_partition_height
  if {abs($old_partition_height - $partition_height) > 1e-3} {
    set lowest  -1e9
    set highest 1e9
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set offset [expr {($lanes - 1 - $lane) * $partition_step}]
      foreach bus [list $west_bus $east_bus] {
        lassign [footprint_pin_span $footprint [format $bus $lane]] low high
        set lowest  [expr {max($lowest, $high - $partition_height - $offset)}]
        set highest [expr {min($highest, $low - $offset)}]
      }
    }
    set stack_lly [snap [expr {($lowest + $highest) / 2.0}] $partition_grid_y]
    if {$stack_lly < $lowest - 1e-6 || $stack_lly > $highest + 1e-6 || $stack_lly < $core_lly} {
      error [format "no stack of %.3f um partitions keeps the footprint's pins level with them (%.3f to %.3f um)" \
               $partition_height $lowest $highest]
    }
    set core_ury     [expr {$die_ury - $core_margin}]
    set core_height  [expr {$core_ury - $core_lly}]
  }
}
set column_urx   [expr {$core_llx + $column_width}]
set stack_llx    [snap_up [expr {$column_urx + $partition_halo}] $site_width]
set core_urx     [snap_up [expr {$stack_llx + $partition_width + $partition_halo + $east_strip}] $site_width]
set die_width    [expr {$core_urx + $core_margin}]
set die_height   [expr {$core_ury + $core_margin}]
if {$footprint ne "" && (abs($die_width - $die_urx) > 1e-3 || abs($die_height - $die_ury) > 1e-3)} {
  error [format "die %.3f x %.3f um differs from the footprint's %.3f x %.3f um" \
           $die_width $die_height $die_urx $die_ury]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partition_boxes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set y [expr {$stack_lly + ($lanes - 1 - $lane) * $partition_step}]
  place_fixed [lindex $lane_partitions $lane] $stack_llx $y [lindex $partition_orientations 0]
  lappend partition_boxes [list $stack_llx $y [expr {$stack_llx + $partition_width}] [expr {$y + $partition_height}]]
}

# ----------------------------------------------------------------------------
# Deskew memories
# ----------------------------------------------------------------------------
# Each lane's memories are found by the prefix of their names, which the
# settings give with the lane's number. They stand in one row across its
# band, centred on its partition and ending at the east side of the column.
# Their pins face west, each into its own pin channel, and the westmost one
# faces the lane's alignment logic.
lassign $deskew_memories prefix master orientation
set memory_ref    [$db findMaster $master]
set memory_width  [microns [$memory_ref getWidth]]
set memory_height [microns [$memory_ref getHeight]]
set placed 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set members {}
  foreach name $memories {
    if {[string first [format $prefix $lane] [string map {\\ {}} $name]] == 0} {
      lappend members $name
    }
  }
  set members [lsort -dictionary $members]
  if {[llength $members] == 0} {
    error "no memory of lane $lane starts with [format $prefix $lane]"
  }
  set count [llength $members]
  set span  [expr {$count * $memory_width + $count * $pin_channel}]
  set x [snap_down [expr {$column_urx - $memory_inset - $count * $memory_width - ($count - 1) * $pin_channel}] $site_width]
  if {$x - $pin_channel < $core_llx} {
    error [format "lane %d memories need %.2f um and leave the column" $lane $span]
  }
  lassign [lindex $partition_boxes $lane] llx lly urx ury
  set y [snap [expr {($lly + $ury - $memory_height) / 2.0}] $macro_grid_y]
  foreach name $members {
    place_fixed $name $x $y $orientation
    set x [snap [expr {$x + $memory_width + $pin_channel}] $site_width]
    incr placed
  }
}
if {$placed != [llength $memories]} {
  error "$placed of [llength $memories] memories placed"
}

# ----------------------------------------------------------------------------
# Pad scheduler
# ----------------------------------------------------------------------------
# Its strobes go to every partition. Left to wire length it goes to the
# east end of the stack, next to the partitions' pins, so a region keeps it
# at the west end of the channel between the two middle partitions, from
# where the four branches can be matched. The netlist is flat, so the region
# holds the unit's registers, whose names keep the unit's, and its gates
# follow their nets.
lassign $pad_scheduler pattern upper lower depth
set upper_box [lindex $partition_boxes [lsearch $lane_partitions $upper]]
set lower_box [lindex $partition_boxes [lsearch $lane_partitions $lower]]
set region_box [list [expr {$stack_llx - $partition_halo - $depth / 2.0}] \
                     [expr {[lindex $lower_box 3] + $partition_halo}] \
                     [expr {$stack_llx + $depth / 2.0}] \
                     [expr {[lindex $upper_box 1] - $partition_halo}]]
set region [odb::dbRegion_create $block pad_scheduler]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $region_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region pad_scheduler]
set members 0
foreach inst [$block getInsts] {
  if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no cell matches $pattern"
}
puts [format "region pad_scheduler: %d cells in %.3f %.3f %.3f %.3f" $members {*}$region_box]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each lane's host and line buses stand level with its partition, in bit
# order, on the west and east edges. Clocks and resets of the two data
# clocks enter at the middle channel. AXI and then test take the south edge
# under the column, where the register block sits.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

set pin_spacing 1e9
foreach side {west east} edge {left right} {
  set bus [set ${side}_bus]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set bits [port_names [format $bus $lane]]
    lassign [lindex $partition_boxes $lane] llx lly urx ury
    set_io_pin_constraint -pin_names $bits -region $edge:$lly-$ury
    set_io_pin_constraint -pin_names $bits -group -order
    set pin_spacing [expr {min($pin_spacing, ($ury - $lly) / [llength $bits])}]
  }
  set middle_low  [lindex $lower_box 3]
  set middle_high [lindex $upper_box 1]
  set_io_pin_constraint -pin_names [port_names [set ${side}_middle_pins]] \
    -region $edge:[expr {$middle_low - $partition_halo}]-[expr {$middle_high + $partition_halo}]
}

set south $core_llx
foreach group [list $south_axi_pins $south_test_pins] share $south_shares {
  set names [port_names $group]
  set end [expr {$south + $share * $column_width}]
  set_io_pin_constraint -pin_names $names -region bottom:$south-$end
  set pin_spacing [expr {min($pin_spacing, ($end - $south) / [llength $names])}]
  set south $end
}

set pin_order [expr {[info exists ::env(PIN_ORDER_DEF)] ? $::env(PIN_ORDER_DEF) : ""}]
if {$footprint ne ""} {
  footprint_pins $footprint
} elseif {$pin_order ne ""} {
  # The other layout's stack is found as this one is, from its partition's
  # outline, so that each lane's pins stay level with their partition and
  # the south pins under the column. Its die must come out as the file's.
  source [file dirname [info script]]/footprint.tcl
  lassign [footprint_die $pin_order] - - old_width old_height
  set partition_order [file join [file dirname $pin_order] ${partition_master}_footprint.def]
  lassign [footprint_die $partition_order] - - old_partition_width old_partition_height
  set old_step   [snap_up [expr {$old_partition_height + $partition_channel}] $partition_grid_y]
  set old_stack  [expr {($lanes - 1) * $old_step + $old_partition_height}]
  set old_core_ury [expr {$core_lly + [snap_up [expr {$stack_lly + $old_stack - $core_lly}] $row_height]}]
  if {abs($old_core_ury + $core_margin - $old_height) > 1e-3} {
    error [format "the stack of %.3f um partitions gives a die %.3f um high, not the %.3f um of %s" \
             $old_partition_height [expr {$old_core_ury + $core_margin}] $old_height $pin_order]
  }
  set old_stack_llx [snap_down [expr {$old_width - $core_margin - $east_strip - $partition_halo - $old_partition_width}] $site_width]

  set side [list [list $corner_keepout $corner_keepout]]
  for {set lane [expr {$lanes - 1}]} {$lane >= 0} {incr lane -1} {
    set old_y [expr {$stack_lly + ($lanes - 1 - $lane) * $old_step}]
    lassign [lindex $partition_boxes $lane] llx lly urx ury
    lappend side [list $old_y $lly] [list [expr {$old_y + $old_partition_height}] $ury]
  }
  lappend side [list [expr {$old_height - $corner_keepout}] [expr {$die_height - $corner_keepout}]]
  set bottom [list [list $corner_keepout $corner_keepout] \
                   [list [expr {$old_stack_llx - $partition_halo}] $column_urx] \
                   [list [expr {$old_width - $corner_keepout}] [expr {$die_width - $corner_keepout}]]]
  ordered_pins $pin_order [dict create west $side east $side south $bottom north $bottom] $pin_order_spacing
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $corner_keepout -min_distance [snap_down $pin_spacing 0.048]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set column_area [expr {($column_urx - $core_llx) * $core_height}]
puts [format "synthesized cells %.1f um2, memories %.1f um2, partitions %d of %.3f x %.3f um" \
        $cell_area $memory_area $lanes $partition_width $partition_height]
puts [format "die %.3f x %.3f um, core %.3f %.3f %.3f %.3f, channels %.3f um" \
        $die_width $die_height $core_llx $core_lly $core_urx $core_ury $channel]
puts [format "column %.3f um wide, utilization %.1f %%, east strip %.3f um" \
        $column_width [expr {100.0 * ($cell_area + $memory_area) / $column_area}] \
        [expr {$core_urx - $stack_llx - $partition_width - $partition_halo}]]

report_stage 1_floorplan
write_stage 1_floorplan
