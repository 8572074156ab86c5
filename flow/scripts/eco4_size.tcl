# ============================================================================
# eco4_size.tcl : cells resized into the slack, changed nets routed
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
source $::env(ECO4_SETTINGS)
read_stage $::env(ECO4_BASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage  r1_size
set report $reports_dir/$stage.rpt
set rules  $platform_dir/rcx_patterns.rules
set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Released layout
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# the constraints take when they are read. They are read again whenever the
# parasitics or the clock tree change.
proc budgets_again {} {
  read_sdc $::env(SDC_FILE)
}

extract_parasitics -ext_model_file $rules -for_timing
budgets_again
set slack_before [eco_slack]
set cells_before [eco_cells]
set electrical_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                         [sta::max_fanout_violation_count]]
tee -file $report [list eco_clock_tables "release, extracted"]

# Spares stay as they are, tie cells included.
foreach inst [$block getInsts] {
  if {[string match ${recover_spare_prefix}* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Cell families
# ----------------------------------------------------------------------------
# Masters of one family share function and pins and differ in drive and
# threshold flavour. The delay cell counts as a buffer.
proc master_family {master} {
  if {![regexp {^(.*?)(x\d+\w*|xp\d+)_ASAP7_75t_(R|L|SL)$} $master -> base drive flavor]} {
    return ""
  }
  if {[regexp {^HB\d$} $base]} {
    return BUF
  }
  return $base
}

proc master_area {master} {
  set cell [[ord::get_db] findMaster $master]
  expr {[$cell getWidth] * [$cell getHeight]}
}

set family_masters {}
foreach lib_cell [get_lib_cells -quiet */*] {
  set name [get_name $lib_cell]
  set family [master_family $name]
  if {$family eq "" || [[ord::get_db] findMaster $name] eq "NULL"} {
    continue
  }
  set barred 0
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      set barred 1
    }
  }
  if {!$barred || $name eq $recover_delay_cell} {
    dict lappend family_masters $family $name
  }
}
set family_masters [dict map {family names} $family_masters {lsort -unique $names}]

# Smaller masters of the same family, smallest first, the main flavour
# first among equals. A master of the same area is taken only to leave a
# faster flavour for the main one. The delay cell serves hold buffers alone.
proc smaller_masters {master hold_buffer} {
  set family [master_family $master]
  if {$family eq "" || ![dict exists $::family_masters $family]} {
    return {}
  }
  set area [master_area $master]
  set choices {}
  foreach name [dict get $::family_masters $family] {
    if {$name eq $master || ($name eq $::recover_delay_cell && !$hold_buffer)} {
      continue
    }
    set other [master_area $name]
    set main [string match *_R $name]
    if {$other > $area || ($other == $area && (!$main || [string match *_R $master]))} {
      continue
    }
    lappend choices [list $other [expr {!$main}] $name]
  }
  lmap choice [lsort -index 0 -integer [lsort -index 1 -integer $choices]] {lindex $choice 2}
}

# ----------------------------------------------------------------------------
# Slack queries
# ----------------------------------------------------------------------------
# Worst setup and hold over the pins of a cell and of the cells that drive
# it, whose loads a resize changes. Pins that no path reaches give nothing.
proc pins_around {inst} {
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set driver [[$term getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend pins [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
  }
  return $pins
}

proc worst_pin_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------
# A clock buffer moves the arrival of every register behind it, so each step
# down is judged on the whole level's worst setup and hold, and on the slew
# at the pins that it drives. Buffers above a port register keep their size,
# so that the partition's timing views and the skew among port registers
# stay as released. Scan inputs count as ports, through their hold buffers.
proc output_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  return $pins
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Registers that a port reaches through buffers and inverters alone, on
# their data, scan input or output pins. The scan enable and the clocks do
# not make a port register.
proc port_registers {} {
  set registers {}
  set seen {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set nets [list $net]
    for {set depth 0} {$depth < $::recover_port_depth && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
          set inst [$term getInst]
          set pin [[$term getMTerm] getName]
          if {[$inst findITerm CLK] ne "NULL"} {
            if {$pin in {D SI Q QN}} {
              dict set registers [$inst getName] $inst
            }
          } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
              if {$other ne $term && [$other getNet] ne "NULL" &&
                  [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  dict values $registers
}

set port_clock_cells {}
foreach register [port_registers] {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $port_clock_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
      break
    }
    dict set port_clock_cells [$inst getName] 1
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
}

set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && ![[$inst getMaster] isBlock]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}
# Hold may not fall below the kept margin, or below the start where the
# partition's new views leave less.
set clock_hold_floor [expr {min($recover_hold_keep, [lindex [eco_slack] 1])}]
proc clock_slack_kept {} {
  lassign [eco_slack] setup hold
  expr {$setup >= $::recover_setup_keep && $hold >= $::clock_hold_floor}
}

# The mean clock arrival of each clock stays within a few ps of the
# release's, so that the port budgets, which count from it, and the chip's
# balance against the views stay where they were. Flat timing takes the mean
# over both levels, so either level moving its own would cost the other's
# boundary paths.
proc mean_arrivals {} {
  set means {}
  foreach clock [all_clocks] {
    foreach corner {SS FF} {
      dict set means [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]
    }
  }
  return $means
}
set release_means [mean_arrivals]

proc means_kept {} {
  dict for {clock corners} [mean_arrivals] {
    dict for {corner mean} $corners {
      if {abs($mean - [dict get $::release_means $clock $corner]) > $::recover_mean_shift} {
        return 0
      }
    }
  }
  return 1
}

# Steps are taken in batches. After each batch the budgets are read again,
# and the batch's last steps go back until the level keeps its slack and
# its mean arrivals.
proc clock_batch_check {steps} {
  budgets_again
  while {[llength $steps] > 0 && !([clock_slack_kept] && [means_kept])} {
    lassign [lindex $steps end] name from
    replace_cell [get_cells $name] $from
    set steps [lrange $steps 0 end-1]
    budgets_again
  }
  return $steps
}

# First every buffer of one size above no port register, whose loads keep
# their slew, steps down together, which keeps most of the skew. Then each
# of them steps on alone.
set clock_steps {}
foreach larger [lrange $recover_clock_sizes 0 end-1] smaller [lrange $recover_clock_sizes 1 end] {
  set step {}
  foreach name [lsort [dict keys $clock_cells]] {
    if {[[[$block findInst $name] getMaster] getName] eq $larger && ![dict exists $port_clock_cells $name]} {
      replace_cell [get_cells $name] $smaller
      lappend step [list $name $larger]
    }
  }
  set kept {}
  foreach entry $step {
    if {[worst_slew [output_pins [$block findInst [lindex $entry 0]]]] <= $recover_clock_slew} {
      lappend kept $entry
    } else {
      replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1]
    }
  }
  set step $kept
  budgets_again
  if {[llength $step] > 0 && [clock_slack_kept] && [means_kept]} {
    lappend clock_steps {*}$step
    tee -append -file $report [list puts "clock buffers: all [llength $step] of $larger stepped down to $smaller"]
  } else {
    foreach entry $step {
      replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1]
    }
    budgets_again
    break
  }
}

set batch {}
foreach name [lsort [dict keys $clock_cells]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set index [lsearch $recover_clock_sizes $master]
  if {$index < 0 || [dict exists $port_clock_cells $name]} {
    continue
  }
  set pins [output_pins $inst]
  foreach smaller [lrange $recover_clock_sizes [expr {$index + 1}] end] {
    replace_cell [get_cells $name] $smaller
    if {[clock_slack_kept] && [worst_slew $pins] <= $recover_clock_slew} {
      lappend batch [list $name $master]
      set master $smaller
    } else {
      replace_cell [get_cells $name] $master
      break
    }
  }
  if {[llength $batch] >= $recover_clock_batch} {
    lappend clock_steps {*}[clock_batch_check $batch]
    set batch {}
  }
}
lappend clock_steps {*}[clock_batch_check $batch]
set clock_resized {}
foreach step $clock_steps {
  set name [lindex $step 0]
  dict set clock_resized $name [[[$block findInst $name] getMaster] getName]
}
lassign [eco_slack] setup hold
tee -append -file $report [list puts [format "clock buffers: %d of %d resized, %d above port registers kept, setup %.1f ps, hold %.1f ps" \
  [dict size $clock_resized] [dict size $clock_cells] [dict size $port_clock_cells] $setup $hold]]

# ----------------------------------------------------------------------------
# Logic, registers and hold buffers
# ----------------------------------------------------------------------------
# Each cell takes the smallest master that keeps setup and hold on its own
# pins and its drivers' pins, and no slew or load beyond the limits. Hold is
# allowed to fall only to the kept margin, or not at all where it was lower.
# The spares must stay within their share of the standard-cell area
# (section 13.4 of the specification), so the other cells may shrink only
# down to a floor. Hold buffers go first, since they give the most power
# for their area.
proc standard_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} &&
        ![string match ${::recover_spare_prefix}* [$inst getName]]} {
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  return $area
}

set spare_area 0
foreach inst [$block getInsts] {
  if {[string match ${recover_spare_prefix}* [$inst getName]]} {
    incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set area_now   [standard_area]
set area_floor [expr {$spare_area / $recover_spare_share}]
tee -append -file $report [list puts [format "standard-cell area %.2f um2, floor %.2f um2 for the spares' share" \
  [expr {$area_now / double([$block getDbUnitsPerMicron])**2}] [expr {$area_floor / double([$block getDbUnitsPerMicron])**2}]]]

set order {}
foreach inst [$block getInsts] {
  lappend order [list [expr {![string match ${recover_hold_prefix}* [$inst getName]]}] [$inst getName]]
}

set logic_resized {}
foreach entry [lsort -index 0 -integer $order] {
  set name [lindex $entry 1]
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch] || [dict exists $clock_cells $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set choices [smaller_masters $master [string match ${recover_hold_prefix}* $name]]
  if {[llength $choices] == 0} {
    continue
  }
  set choices [lmap choice $choices {
    expr {$area_now - [master_area $master] + [master_area $choice] >= $area_floor ? $choice : [continue]}
  }]
  # Nets that a mode holds constant, such as the scan enable tree, have no
  # slew here, so their cells keep their size.
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend outputs [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
  }
  if {[worst_slew $outputs] <= 0.0} {
    continue
  }
  set loads [output_pins $inst]
  set pins [pins_around $inst]
  set hold_start [worst_pin_slack $pins slack_min]
  foreach choice $choices {
    replace_cell [get_cells $name] $choice
    set setup [worst_pin_slack $pins slack_max]
    set hold  [worst_pin_slack $pins slack_min]
    if {$setup >= $recover_setup_keep && ($hold >= $recover_hold_keep || $hold >= $hold_start) &&
        [worst_slew $loads] <= $recover_data_slew} {
      dict set logic_resized $name $choice
      set area_now [expr {$area_now - [master_area $master] + [master_area $choice]}]
      break
    }
    replace_cell [get_cells $name] $master
  }
}

# ----------------------------------------------------------------------------
# Buffers taken out
# ----------------------------------------------------------------------------
# Hold and timing buffers whose path keeps its setup and hold without them
# are taken out, and the driver takes their loads. A buffer that leads to a
# scan input or to a port through other buffers stays, because the shift
# path and the port's own budget are judged elsewhere. One that fails the
# checks is put back with its own name, master and place.
proc buffer_terms {inst} {
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isInputSignal]} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  list $input $output
}

proc leads_to_scan {inst} {
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    lassign [buffer_terms $current] input output
    if {$output eq "" || [llength [[$output getNet] getBTerms]] > 0} {
      return 1
    }
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} {
        continue
      }
      set next [$load getInst]
      if {[[$load getMTerm] getName] in {SI SE}} {
        return 1
      }
      if {[regexp {^(BUF|HB)} [[$next getMaster] getName]]} {
        lappend todo $next
      }
    }
  }
  return 0
}

proc removable {inst} {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || ![regexp $::recover_remove_pattern $name] ||
      ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  lassign [buffer_terms $inst] input output
  if {$input eq "" || $output eq ""} {
    return 0
  }
  foreach net [list [$input getNet] [$output getNet]] {
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  expr {![leads_to_scan $inst]}
}

proc pin_of {term} {
  get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

# A later removal upstream can merge the buffer's input net into another
# and destroy it, and a put-back can make a new net of its name, so the
# net is found by name. Without it the buffer goes back in front of its
# loads on the net that now holds them, and a load that was itself taken
# out is left.
proc put_back {saved} {
  lassign $saved name master x y orient input_net output_name loads input_name
  set block [ord::get_db_block]
  set terms {}
  foreach load $loads {
    lassign $load owner terminal
    set owner_inst [$block findInst $owner]
    if {$owner_inst ne "NULL"} {
      lappend terms [$owner_inst findITerm $terminal]
    }
  }
  if {$input_name ne ""} {
    set input_net [$block findNet $input_name]
    if {$input_net eq "NULL"} {
      if {[llength $terms] == 0} {
        return
      }
      set input_net [[lindex $terms 0] getNet]
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $output_name]
  $net setSigType SIGNAL
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  lassign [buffer_terms_of_master $inst] input output
  $input connect $input_net
  $output connect $net
}

proc buffer_terms_of_master {inst} {
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set input $term
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output $term
    }
  }
  list $input $output
}

set removed {}
set removal_by_net {}
set put_back_count 0
set removal_nets {}
set candidates {}
foreach inst [$block getInsts] {
  if {![dict exists $clock_cells [$inst getName]] && [removable $inst]} {
    lappend candidates [$inst getName]
  }
}
foreach name $candidates {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![removable $inst]} {
    continue
  }
  if {$area_now - [master_area [[$inst getMaster] getName]] < $area_floor} {
    continue
  }
  lassign [buffer_terms $inst] input output
  set loads {}
  foreach term [[$output getNet] getITerms] {
    if {$term ne $output} {
      lappend loads $term
    }
  }
  set load_pins [lmap term $loads {pin_of $term}]
  # Paths that this mode does not time give no grounds to take a buffer out.
  set arrivals [list [get_property [pin_of $output] arrival_min_rise] [get_property [pin_of $input] arrival_min_rise]]
  set hold_start [worst_pin_slack $load_pins slack_min]
  if {![string is double -strict [lindex $arrivals 0]] || ![string is double -strict [lindex $arrivals 1]] ||
      abs([lindex $arrivals 0]) > 1e6 || abs([lindex $arrivals 1]) > 1e6 || $hold_start > 1e6} {
    continue
  }
  if {$hold_start - ([lindex $arrivals 0] - [lindex $arrivals 1]) < $recover_remove_hold_keep} {
    continue
  }
  set input_net [$input getNet]
  set driver [$input_net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set load_names [lmap term $loads {list [[$term getInst] getName] [[$term getMTerm] getName]}]
  set input_name [$input_net getName]
  set saved [list $name [$inst getMaster] $x $y [$inst getOrient] $input_net [[$output getNet] getName] $load_names $input_name]
  remove_buffers [list $inst]
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  set net_pins [lmap term [[$driver getNet] getITerms] {pin_of $term}]
  set setup [worst_pin_slack $net_pins slack_max]
  set hold  [worst_pin_slack $load_pins slack_min]
  if {$setup >= $recover_setup_keep && $hold >= $recover_remove_hold_keep && [worst_slew $net_pins] <= $recover_data_slew} {
    lappend removed $name
    set area_now [expr {$area_now - [master_area [[lindex $saved 1] getName]]}]
    lappend removal_nets [[$driver getNet] getName]
    dict lappend removal_by_net [[$driver getNet] getName] $saved
  } else {
    put_back $saved
    incr put_back_count
    lappend removal_nets [lindex $saved 6] [[$driver getNet] getName]
  }
}
tee -append -file $report [list puts "buffers: [llength $removed] of [llength $candidates] taken out, $put_back_count put back after the checks"]

# ----------------------------------------------------------------------------
# Slew limits
# ----------------------------------------------------------------------------
# A slower edge can carry a limit past the next cell, which the checks above
# do not see. Each pin over its limit takes back the change of its driver
# or of the cells one stage before it, and a merged net gets its buffers
# back, until no pin is over.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc take_back {name} {
  global cells_before logic_resized clock_resized
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![dict exists $cells_before $name]} {
    return 0
  }
  set master [lindex [dict get $cells_before $name] 0]
  if {[[$inst getMaster] getName] eq $master} {
    return 0
  }
  replace_cell [get_cells $name] $master
  set logic_resized [dict remove $logic_resized $name]
  set clock_resized [dict remove $clock_resized $name]
  return 1
}

budgets_again
set taken_back 0
for {set round 0} {$round < $recover_slew_rounds} {incr round} {
  set pins [slew_violators]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> owner terminal
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $terminal] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[dict exists $removal_by_net [$net getName]]} {
      foreach saved [lreverse [dict get $removal_by_net [$net getName]]] {
        put_back $saved
        set removed [lsearch -all -inline -not -exact $removed [lindex $saved 0]]
        lappend removal_nets [lindex $saved 6]
        incr taken_back
      }
      dict unset removal_by_net [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set suspects [list [[$driver getInst] getName]]
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getFirstOutput] ne "NULL"} {
        lappend suspects [[[[$term getNet] getFirstOutput] getInst] getName]
      }
    }
    foreach suspect $suspects {
      incr taken_back [take_back $suspect]
    }
  }
  budgets_again
}

# Taking changes back can load a driver again, so the whole level is
# judged once more. Each worst path under the aims gets back what the stage
# changed on it: for setup its resized cells, for hold its removed buffers
# and its resized clock buffers.
proc path_instances {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  lsort -unique $names
}

proc put_back_on {net_name} {
  global removal_by_net removed removal_nets
  if {![dict exists $removal_by_net $net_name]} {
    return 0
  }
  set count 0
  foreach saved [lreverse [dict get $removal_by_net $net_name]] {
    put_back $saved
    set removed [lsearch -all -inline -not -exact $removed [lindex $saved 0]]
    lappend removal_nets [lindex $saved 6]
    incr count
  }
  dict unset removal_by_net $net_name
  return $count
}

set paths_mended 0
for {set round 0} {$round < $recover_mend_paths} {incr round} {
  lassign [eco_slack] setup hold
  set short_setup [expr {$setup < $recover_setup_keep - $recover_route_allowance}]
  set short_hold  [expr {$hold < $recover_hold_keep - $recover_route_allowance}]
  if {!$short_setup && !$short_hold} {
    break
  }
  if {$short_setup} {
    set path_end [lindex [find_timing_paths -path_delay max -corner SS -group_path_count 1 -sort_by_slack] 0]
  } else {
    set path_end [lindex [find_timing_paths -path_delay min -corner FF -group_path_count 1 -sort_by_slack] 0]
  }
  set mended 0
  foreach pin [[$path_end path] pins] {
    set owner [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      continue
    }
    if {$short_hold} {
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          incr mended [put_back_on [[$term getNet] getName]]
        }
      }
      if {[dict exists $clock_resized $owner]} {
        incr mended [take_back $owner]
      }
    } else {
      incr mended [take_back $owner]
      if {[info exists recover_setup_puts_back] && $recover_setup_puts_back} {
        foreach term [$inst getITerms] {
          if {[$term getNet] ne "NULL"} {
            incr mended [put_back_on [[$term getNet] getName]]
          }
        }
      }
    }
  }
  if {$mended == 0} {
    break
  }
  incr paths_mended
  budgets_again
}
tee -append -file $report [list puts "paths mended before routing: $paths_mended"]

lassign [eco_slack] setup hold
if {$setup < $recover_setup_keep - $recover_route_allowance || $hold < $recover_hold_keep - $recover_route_allowance} {
  error [format "before routing the level keeps %.1f ps of setup and %.1f ps of hold" $setup $hold]
}

set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                  [sta::max_fanout_violation_count]]
tee -append -file $report [list puts "logic cells: [dict size $logic_resized] resized, $taken_back changes taken back for slew, slew, capacitance and fanout violations $electrical_before before, $electrical after"]
if {$electrical ne $electrical_before} {
  tee -append -file $report [list report_check_types -max_slew -max_capacitance -violators]
  error "sizing left slew, capacitance or fanout violations: $electrical against $electrical_before"
}

# ----------------------------------------------------------------------------
# Legalized in place
# ----------------------------------------------------------------------------
# A smaller master keeps its origin, so it fits where it stood. The placer
# then checks it with every other cell locked.
set resized [dict filter [dict merge $clock_resized $logic_resized] script {name master} {
  expr {[$block findInst $name] ne "NULL"}
}]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changed nets routed again
# ----------------------------------------------------------------------------
# Every pin of a resized cell has a new shape, so each of its nets is laid
# again, the supplies aside.
set nets [lsort -unique [concat [eco_cell_nets [dict keys $resized]] $removal_nets]]
global_route -start_incremental
set unrouted [eco_unroute $nets]
global_route -end_incremental
detailed_route -output_drc $reports_dir/${stage}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
detailed_route -check_only -output_drc $reports_dir/${stage}_drc.rpt
set markers [count_markers $reports_dir/${stage}_drc.rpt]
set open [eco_open_nets]
write_stage $stage
eco_write_names $results_dir/$stage.cells [dict keys $resized]
eco_write_names $results_dir/$stage.clock [dict keys $clock_resized]
eco_write_names $results_dir/$stage.removed $removed
eco_write_names $results_dir/$stage.nets $nets

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules -for_timing
budgets_again
set slack_after [eco_slack]
set changes [eco_changes $cells_before [eco_cells]]
tee -append -file $report [list eco_clock_tables "resized and routed, extracted"]
tee -append -file $report [list eco_summary $stage [list \
  "setup SS (ps)"          [lindex $slack_before 0] [lindex $slack_after 0] \
  "hold FF (ps)"           [lindex $slack_before 1] [lindex $slack_after 1] \
  "clock buffers resized"  "" [dict size $clock_resized] \
  "other cells resized"    "" [dict size $logic_resized] \
  "buffers taken out"      "" [llength $removed] \
  "cells added"            "" [llength [dict get $changes added]] \
  "cells removed"          "" [llength [dict get $changes removed]] \
  "cells moved"            "" [llength [dict get $changes moved]] \
  "cells resized"          "" [llength [dict get $changes resized]] \
  "nets routed again"      "" $unrouted \
  "router markers"         "" $markers \
  "nets without wire"      "" [llength $open]]]
if {$markers > 0 || [llength $open] > 0} {
  error "$markers router markers and [llength $open] nets without wire are left"
}
foreach kind {added moved} {
  if {[llength [dict get $changes $kind]] > 0} {
    error "[llength [dict get $changes $kind]] cells were $kind"
  }
}
if {[lsort [dict get $changes removed]] ne [lsort $removed]} {
  error "the cells removed differ from the buffers taken out"
}
