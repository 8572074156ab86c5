# ============================================================================
# scan.tcl : scan flop swap, first placement and chain stitching
# ============================================================================

source [file dirname [info script]]/common.tcl

# The constraints name flops that the swap below rebuilds, so they are read
# once the twins stand in their place.
read_db $results_dir/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {1.0 / [ord::dbu_to_microns 1]}]

proc iterm_of {inst pin} {
  $inst findITerm $pin
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# Each plain flop is rebuilt as its scan twin under the same name and in
# the same placement group. The twin keeps the flop's QN, so the function is
# unchanged, and its SE joins scan_en.
lassign $scan_flop_twins plain_prefix scan_prefix
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ${plain_prefix}x* $master_name]} {
    continue
  }
  set twin_name $scan_prefix[string range $master_name [string length $plain_prefix] end]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || $twin eq ""} {
    error "$master_name has no scan twin $twin_name"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[iterm_of $inst $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL" && $group ne ""} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [iterm_of $flop $pin] connect $net
    }
  }
  [iterm_of $flop SE] connect $scan_enable
  incr swapped
}
puts "scan twins: $swapped flops swapped"

# Storage cells that the settings leave out of scan must have no twin.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set leftover 0
set exempt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    if {[matches_any [$inst getName] $scan_exempt]} {
      incr exempt
      continue
    }
    puts "no scan twin: [$inst getName] ($master_name)"
    incr leftover
  }
}
if {$leftover > 0} {
  error "$leftover storage cells are left without scan"
}
puts "outside scan by the settings: $exempt storage cells"
global_connect
read_constraints

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# Wire length alone, to give the chains a location order. The timing-driven
# placement of the next stage starts afresh.
global_placement -skip_io -density $place_density

# ----------------------------------------------------------------------------
# Chain clocks
# ----------------------------------------------------------------------------
# A flop's clock is found by walking its clock net back through clock gates
# and buffers to a port.
proc clock_port {flop} {
  set net [[iterm_of $flop CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin {CLK A} {
      set candidate [iterm_of $driver $pin]
      if {$candidate ne "NULL" && $candidate ne ""} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops_of {}
foreach {clock ports} $scan_chains {
  dict set flops_of $clock {}
}
foreach inst [$block getInsts] {
  if {![string match ${scan_prefix}x* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $inst]
  if {![dict exists $flops_of $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no scan chain"
  }
  set box [$inst getBBox]
  dict lappend flops_of $clock [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops of one clock are cut into bands from north to south, one band a
# chain. Each band is walked in stripes that run away from the edge of its
# scan ports: out through one half of the band and back through the other,
# so that a chain starts and ends near its ports. A chain never ends on the
# first stage of a synchronizer, so such a tail swaps places with the last
# other flop.
proc port_y {bit} {
  set bterm [[ord::get_db_block] findBTerm scan_in\[$bit\]]
  set box [$bterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0}
}

proc port_side {bit} {
  set block [ord::get_db_block]
  set box [[$block findBTerm scan_in\[$bit\]] getBBox]
  set die [$block getDieArea]
  foreach side {west east south north} distance [list \
      [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]] {
    if {$distance == 0} {
      return $side
    }
  }
  error "scan_in\[$bit\] is not on an edge"
}

# Stripes across the axis away from the port edge, walked outward or back
# toward it, with the direction along each stripe turning at its end.
proc walk_stripes {flops side outward} {
  set axis   [expr {$side in {west east} ? 1 : 2}]
  set across [expr {3 - $axis}]
  set sign   [expr {$side in {west south} ? 1 : -1}]
  set stripes {}
  foreach flop $flops {
    set stripe [expr {$sign * int(floor([lindex $flop $axis] / $::scan_stripe))}]
    dict lappend stripes $stripe $flop
  }
  set keys [lsort -integer [dict keys $stripes]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set members [lsort -real -index $across [dict get $stripes $key]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach flop $members {
      lappend order [lindex $flop 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

proc order_band {flops side} {
  set across [expr {$side in {west east} ? 2 : 1}]
  set flops [lsort -real -index $across $flops]
  set half  [expr {[llength $flops] / 2}]
  concat [walk_stripes [lrange $flops 0 [expr {$half - 1}]] $side 1] \
         [walk_stripes [lrange $flops $half end] $side 0]
}

set chains {}
foreach {clock ports} $scan_chains {
  set flops [lsort -real -decreasing -index 2 [dict get $flops_of $clock]]
  set count [llength $ports]
  set ports [lsort -command {apply {{a b} {
    set order [expr {[port_y $b] - [port_y $a]}]
    expr {$order != 0 ? ($order > 0 ? 1 : -1) : $a - $b}
  }}} $ports]
  set side [port_side [lindex $ports 0]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set order [order_band [lrange $flops $first $last] $side]
    if {[string match $sync_first_stage [lindex $order end]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage [lindex $order $index]]} {
          set tail [lindex $order $index]
          set order [lreplace $order $index $index]
          lappend order $tail
          break
        }
      }
    }
    lappend chains [list [lindex $ports $chain] $clock $order]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has QN only, so every stage inverts the shifted bit. The chain file
# lists each flop in shift order for the shift simulation.
proc qn_net {flop} {
  set iterm [iterm_of $flop QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied off in the netlist. Their old drivers are
# removed once they drive nothing.
proc drop_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

set chain_file [open $results_dir/3_scan_chains.txt w]
foreach chain $chains {
  lassign $chain bit clock order
  set previous [port_net scan_in\[$bit\]]
  foreach name $order {
    set flop [$block findInst $name]
    [iterm_of $flop SI] connect $previous
    set previous [qn_net $flop]
  }
  set out_port [$block findBTerm scan_out\[$bit\]]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL" && $old_net ne ""} {
    drop_unloaded $old_net
  }
  puts $chain_file "chain $bit clock $clock scan_in\[$bit\] scan_out\[$bit\] length [llength $order] inverting"
  foreach name $order {
    puts $chain_file "  [string map {\\ {}} $name]"
  }
  puts [format "chain %d  %-9s %5d flops, tail %s" $bit $clock [llength $order] [lindex $order end]]
}
close $chain_file

estimate_parasitics -placement
report_stage 3_scan
write_stage 3_scan
