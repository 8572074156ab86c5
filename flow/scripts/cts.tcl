# ============================================================================
# cts.tcl : clock tree, memory clocks and repair at both corners
# ============================================================================

set repair_at_corners 1
source [file dirname [info script]]/common.tcl
read_stage $results_dir/5_place_detail.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the register files on a tree of their own,
# clocked apart from the registers that feed them, and every memory input
# then needs hold buffers. Their clock pins are taken off before the tree is
# built and joined to the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      error "[$inst getName]/$pin has no clock"
    }
    lappend memory_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $memory_clocks]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Each clock's one gate at the root is the partition's own and is not copied.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -no_gate_clones

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------
# Each memory's clock pins of one clock get a leaf buffer of their own,
# driven from the same net as the leaf of that clock that stands nearest,
# so the memory shares the arrival of its neighbouring registers. A clock
# pin of a register file loads as much as 40 flops, so it is not simply
# joined to a register leaf, whose slew it would spoil.
proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Leaf buffers of a clock: tree cells whose output net reaches a register.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} {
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

set groups {}
foreach memory_clock $memory_clocks {
  lassign $memory_clock name pin root
  dict lappend groups [list $name $root] $pin
}

set leaves_of {}
set count 0
dict for {key pins} $groups {
  lassign $key name root
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [leaf_buffers [$block findNet $root]]
  }
  set memory [$block findInst $name]
  lassign [pin_location [$memory findITerm [lindex $pins 0]]] x y

  set nearest ""
  set nearest_distance 0
  foreach leaf [dict get $leaves_of $root] {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of $root near $name"
  }
  set parent ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    [$memory findITerm $pin] connect $net
  }
  # The buffer stands beside its sibling rather than in the memory's pin
  # channel, whose short rows have the fewest supply straps.
  set box [$nearest getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "memory clock %-40s %-9s %s beside %s on %s" $name $pins [$master getName] \
          [$nearest getName] [$parent getName]]
  incr count
}
global_connect
pad_clock_cells
detailed_placement

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# The constraints are read again with the tree in place, so the clocks are
# propagated and the port budgets count from the registers' mean arrival.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

repair_design
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 6_cts
write_stage 6_cts
