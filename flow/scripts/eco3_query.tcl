# ============================================================================
# eco3_query.tcl : pins, nets and paths of the AXI reset change
# ============================================================================

set eco3_outputs {axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}

# ----------------------------------------------------------------------------
# Netlist walk
# ----------------------------------------------------------------------------
proc eco3_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco3_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Buffers pass a signal as it is, inverters flip it; the walk stops at any
# other cell.
proc eco3_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[llength [eco3_inputs $inst]] != 1} {
    return other
  }
  if {[string match INV* $master]} {
    return invert
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    return buffer
  }
  return other
}

# Port that reaches a net through buffers alone, or ""
proc eco3_source_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [eco3_driver $net]
    if {$driver eq "NULL" || [eco3_kind [$driver getInst]] ne "buffer"} {
      return ""
    }
    set net [[lindex [eco3_inputs [$driver getInst]] 0] getNet]
  }
  return ""
}

# Nets after a flip-flop's output through buffers and inverters, each with
# the number of inversions and of cells from the output
proc eco3_tree {net} {
  set found [dict create [$net getName] {0 0}]
  set queue [list $net 0 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net parity depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [eco3_kind $inst]
      if {$kind eq "other"} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $found [$next getName]]} {
          continue
        }
        set next_parity [expr {$kind eq "invert" ? 1 - $parity : $parity}]
        dict set found [$next getName] [list $next_parity [expr {$depth + 1}]]
        lappend queue $next $next_parity [expr {$depth + 1}]
      }
    }
  }
  return $found
}

proc eco3_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco3_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------
# The port_live gate's input that the AXI reset pin reaches moves to a net
# that carries the synchronized reset in the same polarity: of those with a
# pin within eco3_reach um of the gate's pin, the one fewest cells after the
# synchronizer, so that the outputs fall soonest, and then the nearest.
set eco3_reach 5.0

proc eco3_find {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set live [$block findNet u_axi_regs.port_live]
  if {$live eq "NULL"} {
    error "no net u_axi_regs.port_live"
  }
  set gate [[eco3_driver $live] getInst]
  set pin NULL
  foreach iterm [eco3_inputs $gate] {
    if {[eco3_source_port [$iterm getNet]] eq "rst_axi_n"} {
      set pin $iterm
    }
  }
  if {$pin eq "NULL"} {
    error "no input of [$gate getName] is reached from rst_axi_n"
  }

  # Synchronized reset, high out of reset like the flip-flop's state
  set stage2 [eco3_instance {u_reset_axi.stage2_q*}]
  set output NULL
  foreach iterm [$stage2 getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  set inverted [expr {[[$output getMTerm] getName] eq "QN" ? 1 : 0}]
  lassign [eco3_centre $pin] pin_x pin_y
  set candidates {}
  dict for {name walk} [eco3_tree [$output getNet]] {
    lassign $walk parity depth
    if {($parity + $inverted) % 2 != 0} {
      continue
    }
    set net [$block findNet $name]
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [eco3_centre $iterm] x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend candidates [list $name [[[eco3_driver $net] getInst] getName] \
                          [expr {[llength [$net getITerms]] - 1}] $depth $nearest]
  }
  set candidates [lsort -real -index 4 $candidates]
  set reached {}
  foreach candidate $candidates {
    if {[lindex $candidate 4] <= $::eco3_reach} {
      lappend reached $candidate
    }
  }
  if {[llength $reached] == 0} {
    error "no net of the synchronized AXI reset lies within $::eco3_reach um of the pin"
  }
  set chosen [lindex [lsort -integer -index 3 $reached] 0]
  dict create gate [$gate getName] master [[$gate getMaster] getName] \
    pin [[$pin getMTerm] getName] old [[$pin getNet] getName] \
    new [lindex $chosen 0] depth [lindex $chosen 3] distance [lindex $chosen 4] \
    stage2 [$stage2 getName] output [[$output getMTerm] getName] candidates $candidates
}

proc eco3_print {change} {
  set block [ord::get_db_block]
  puts "==== eco3 change"
  puts "synchronizer stage 2    [dict get $change stage2] ([dict get $change output])"
  puts "port_live gate          [dict get $change gate] ([dict get $change master])"
  puts "pin moved               [dict get $change gate]/[dict get $change pin]"
  set old [$block findNet [dict get $change old]]
  puts "from net                [dict get $change old] (from rst_axi_n, [llength [$old getITerms]] pins)"
  puts "to net                  [dict get $change new] ([dict get $change depth] cells after the synchronizer,\
    [format %.2f [dict get $change distance]] um from the pin)"
  puts "nets of the synchronized reset, nearest first:"
  puts [format "  %-32s %-24s %6s %6s %12s" net driver loads cells "distance um"]
  foreach candidate [dict get $change candidates] {
    lassign $candidate name driver loads depth distance
    puts [format "  %-32s %-24s %6d %6d %12.2f" $name $driver $loads $depth $distance]
  }
}

proc eco3_move {change} {
  set block [ord::get_db_block]
  set iterm [[$block findInst [dict get $change gate]] findITerm [dict get $change pin]]
  set new [$block findNet [dict get $change new]]
  if {$iterm eq "NULL" || $new eq "NULL"} {
    error "the pin or net of the change is missing"
  }
  $iterm disconnect
  $iterm connect $new
  puts "moved [dict get $change gate]/[dict get $change pin] from [dict get $change old] to [dict get $change new]"
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# For each handshake output: its worst setup slack at SS and hold slack at
# FF over every path, and those of the paths from the synchronizer's second
# stage.
proc eco3_slack {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc eco3_paths {title change} {
  set stage2 [get_cells [dict get $change stage2]]
  puts "---- $title"
  puts [format "%-14s %12s %12s %16s %16s" output "setup SS" "hold FF" "setup SS sync" "hold FF sync"]
  foreach output $::eco3_outputs {
    set port [get_ports $output]
    puts [format "%-14s %12s %12s %16s %16s" $output \
      [eco3_slack max SS -to $port] [eco3_slack min FF -to $port] \
      [eco3_slack max SS -from $stage2 -to $port] [eco3_slack min FF -from $stage2 -to $port]]
  }
  foreach delay {max min} corner {SS FF} {
    report_checks -path_delay $delay -corner $corner -from $stage2 -to [get_ports axi_bvalid] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  eco3_assertion
}

# Delay from the reset pin's fall to each output's fall, through the
# synchronizer's clear, which a timer follows only with clear arcs on. The
# path has no constraint, so the arrival is reported.
proc eco3_assertion {} {
  set ::sta_preset_clear_arcs_enabled 1
  puts [format "%-14s %16s %16s" output "latest fall SS" "latest fall FF"]
  foreach output $::eco3_outputs {
    set arrivals {}
    foreach corner {SS FF} {
      set paths [find_timing_paths -unconstrained -path_delay max -corner $corner -fall_to [get_ports $output] \
                   -from [get_ports rst_axi_n] -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend arrivals -
      } else {
        lappend arrivals [format %.1f [sta::time_sta_ui [[[lindex $paths 0] path] arrival]]]
      }
    }
    puts [format "%-14s %16s %16s" $output {*}$arrivals]
  }
  report_checks -unconstrained -path_delay max -corner SS -from [get_ports rst_axi_n] -fall_to [get_ports axi_bvalid] \
    -fields {slew cap fanout} -digits 1
  set ::sta_preset_clear_arcs_enabled 0
}
