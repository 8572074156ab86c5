# ============================================================================
# cts_top.tcl : top clock tree, partition clock pins and repair
# ============================================================================

set repair_at_corners 1
source [file dirname [info script]]/common.tcl
read_stage $results_dir/5_place_detail.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]}
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# The tree builder puts register files on a macro tree of their own, clocked
# well before the registers that feed them, and every memory input then
# needs hold buffers. The deskew memories' clock pins are taken off before
# the tree and hung on the register tree after it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    dict lappend memory_clocks [list [$inst getName] [$net getName]] $pin
    $iterm disconnect
  }
}
puts "memory clock groups taken off the tree: [dict size $memory_clocks]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The builder reads each partition's clock tree path from its timing view
# and reaches the partition's clock pins early by about that much. The
# lanes' clock gates are not copied, so each gate keeps its test enable.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -no_gate_clones

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------
# Each memory's clock pins of one clock get a leaf buffer of their own, a
# copy of the nearest leaf of that clock and driven from the same net, so
# the memory shares its neighbouring registers' arrival. A memory clock pin
# loads as much as 40 flops and would spoil a register leaf's slew.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_tree_cell $inst]} {
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL"} {
        continue
      }
      lappend pending $output
      foreach load [$output getITerms] {
        if {![$load isOutputSignal] && ![is_tree_cell [$load getInst]] \
              && [[$load getMTerm] getName] eq "CLK"} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

set count 0
dict for {key pins} $memory_clocks {
  lassign $key name root
  set memory [$block findInst $name]
  lassign [centre [[$memory findITerm [lindex $pins 0]] getBBox]] x y

  set nearest ""
  foreach leaf [register_leaves [$block findNet $root]] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no register leaf of $root near $name"
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [input_net $nearest]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    [$memory findITerm $pin] connect $net
  }
  set box [$nearest getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "memory clock %-44s %-9s %s beside %s" $name $pins [$master getName] [$nearest getName]]
  incr count
}
global_connect
pad_clock_cells
detailed_placement

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# With the tree built, the constraints are read again: the clocks are
# propagated and the port budgets count from the registers' mean arrival.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# A partition's own insertion delay is the middle of the minimum and
# maximum clock tree paths of its timing view, at the pin's slew.
proc read_tree_paths {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set paths {}
  foreach pin $::partition_clock_pins {
    set start [string first "pin(\"$pin\")" $text]
    set end   [string first "pin(" $text [expr {$start + 1}]]
    set body  [string range $text $start $end]
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] \
        {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
      if {![regexp $pattern $body -> template values]} {
        error "$path: $pin has no ${kind}_clock_tree_path"
      }
      dict set paths $pin $kind [list [dict get $templates $template] [split $values ,]]
    }
  }
  return $paths
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set tree_paths {}
foreach corner $repair_corners {
  foreach master $partition_masters {
    dict set tree_paths $corner $master \
      [read_tree_paths $build_dir/$master/abstract/${master}_[string tolower $corner].lib]
  }
}

# Arrival of a rising clock edge at a pin, midway between early and late,
# and its late slew, at one corner. A partition's clock pins bear the names
# of the top's clocks.
proc pin_arrival {pin corner} {
  set clock [lindex [split $pin /] end]
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin at $corner"
  }
  expr {($early + $late) / 2}
}

proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner -digits 6 $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising slew at $pin at $corner"
  }
  return $late
}

proc measure_means {} {
  set ::means {}
  foreach corner $::repair_corners {
    foreach clock $::partition_clock_pins {
      dict set ::means $corner $clock [mean_clock_arrival $clock $corner]
    }
  }
}

# Error of a partition pin at a corner: the partition's registers' mean
# arrival less the top registers' mean arrival
proc pin_error {inst pin corner} {
  set name  [$inst getName]/$pin
  set paths [dict get $::tree_paths $corner [[$inst getMaster] getName] $pin]
  set slew  [pin_slew $name $corner]
  set inner [expr {([interpolate [dict get $paths min] $slew] + [interpolate [dict get $paths max] $slew]) / 2}]
  expr {[pin_arrival $name $corner] + $inner - [dict get $::means $corner $pin]}
}

proc pin_errors {inst pin} {
  lmap corner $::repair_corners { pin_error $inst $pin $corner }
}

proc worst_error {errors} {
  tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]
}

proc report_partition_pins {title} {
  puts "partition clock pins $title"
  puts [format "  %-22s %s" pin [join [lmap corner $::repair_corners { format "%8s" "$corner (ps)" }]]]
  foreach inst $::partitions {
    foreach pin $::partition_clock_pins {
      puts [format "  %-22s %s" [$inst getName]/$pin \
              [join [lmap error [pin_errors $inst $pin] { format "%8.1f" $error }]]]
    }
  }
}

set partitions [lmap name $lane_partitions { $block findInst $name }]
measure_means
report_partition_pins "after the tree, partition mean less top mean"

# The tree gives each partition pin a leaf buffer of its own. The pin is
# tuned by the size of that buffer and by up to a few delay buffers in
# front of the pin, so that the worst corner's error is least.
proc driver_of {iterm} {
  [[$iterm getNet] getFirstOutput] getInst
}

proc add_delay_buffer {inst pin} {
  set iterm [$inst findITerm $pin]
  lassign [centre [$iterm getBBox]] x y
  lassign [centre [[driver_of $iterm] getBBox]] driver_x driver_y
  set x [expr {$x + round(($driver_x < $x ? -1.5 : 1.5) / [ord::dbu_to_microns 1])}]
  insert_buffer -buffer_cell $::partition_delay_buffer -load_pins [list [$inst getName]/$pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_partition_[$inst getName]_$pin -net_name clknet_partition_[$inst getName]_$pin
  estimate_parasitics -placement
}

proc drop_delay_buffer {inst pin} {
  set iterm  [$inst findITerm $pin]
  set net    [$iterm getNet]
  set buffer [driver_of $iterm]
  set upper  [input_net $buffer]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $upper
  estimate_parasitics -placement
}

set db [ord::get_db]
foreach inst $partitions {
  foreach pin $partition_clock_pins {
    set iterm  [$inst findITerm $pin]
    set leaf   [driver_of $iterm]
    # A pin that the builder left on a shared leaf gets a copy of that leaf,
    # driven from the same net, so that it keeps the leaf's arrival.
    if {[llength [[$iterm getNet] getITerms]] != 2 || ![is_tree_cell $leaf]} {
      if {![is_tree_cell $leaf]} {
        error "[$inst getName]/$pin is not driven by a clock tree buffer"
      }
      set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_partition_leaf_[$inst getName]_$pin]
      set net  [odb::dbNet_create $block clknet_partition_leaf_[$inst getName]_$pin]
      $net setSigType CLOCK
      foreach leaf_iterm [$copy getITerms] {
        if {[$leaf_iterm isInputSignal]} {
          $leaf_iterm connect [input_net $leaf]
        } elseif {[$leaf_iterm isOutputSignal]} {
          $leaf_iterm connect $net
        }
      }
      $iterm disconnect
      $iterm connect $net
      set box [$leaf getBBox]
      $copy setLocation [$box xMin] [$box yMin]
      $copy setPlacementStatus PLACED
      global_connect
      detailed_placement
      estimate_parasitics -placement
      set leaf $copy
      puts "partition clock pin [$inst getName]/$pin shared a leaf and was given a copy of it"
    }
    set best [list [worst_error [pin_errors $inst $pin]] 0 [[$leaf getMaster] getName]]
    for {set added 0} {$added <= $partition_delay_depth} {incr added} {
      if {$added > 0} {
        add_delay_buffer $inst $pin
      }
      foreach cell $partition_leaf_cells {
        $leaf swapMaster [$db findMaster $cell]
        set worst [worst_error [pin_errors $inst $pin]]
        if {$worst < [lindex $best 0]} {
          set best [list $worst $added $cell]
        }
      }
    }
    lassign $best worst keep cell
    for {} {$added > $keep + 1} {incr added -1} {
      drop_delay_buffer $inst $pin
    }
    $leaf swapMaster [$db findMaster $cell]
    puts [format "partition clock pin %-18s leaf %-20s delay buffers %d  worst error %.1f ps" \
            [$inst getName]/$pin $cell $keep $worst]
  }
}
detailed_placement
read_constraints
estimate_parasitics -placement
measure_means
report_partition_pins "after balancing, partition mean less top mean"

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
report_clock_skew
report_clock_skew -hold

# Sign-off asks for a buffer at every port that switches, and setup repair
# took out that of rst_line_n once, so every repair from here on keeps the
# port buffers.
set_opt_config -keep_port_buffers 1
repair_design
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
measure_means
report_partition_pins "after repair, partition mean less top mean"
report_clock_skew
report_stage 6_cts
write_stage 6_cts
