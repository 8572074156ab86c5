# ============================================================================
# eco4_forecast.tcl : power of each recovery lever on release 1.3
# ============================================================================

set repair_at_corners 1
set clock_tree_built  1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_report.tcl
read_stage $::env(ECO4_DB)

# A layout before routing is judged on placement estimates.
if {[info exists ::env(ECO4_PLACED)]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
read_sdc $::env(SDC_FILE)
read_saif -scope $::env(ECO4_SCOPE) $::env(ECO4_SAIF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Power at TT by group, and the slack
# ----------------------------------------------------------------------------
proc forecast_row {lever count} {
  sta::redirect_string_begin
  report_power -corner TT
  set text [sta::redirect_string_end]
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      dict set groups $group [expr {$total * 1e3}]
    }
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  lassign [eco_slack] setup hold
  puts [format "%-34s %6d %9.3f %9.3f %9.3f %9.3f %8.1f %8.1f" $lever $count [dict get $groups Sequential] \
          [dict get $groups Combinational] [dict get $groups Clock] $cells $setup $hold]
}

proc swap_all {names master} {
  set old {}
  foreach name $names {
    lappend old [list $name [[[[ord::get_db_block] findInst $name] getMaster] getName]]
    replace_cell [get_cells $name] $master
  }
  return $old
}

proc undo {old} {
  foreach entry $old {
    replace_cell [get_cells [lindex $entry 0]] [lindex $entry 1]
  }
}

proc cells_matching {pattern masters} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] in $masters} {
      lappend names [$inst getName]
    }
  }
  return $names
}

set clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] eq "BUFx12f_ASAP7_75t_R"} {
      lappend clock_buffers [[$term getInst] getName]
    }
  }
}
set clock_buffers [lsort -unique $clock_buffers]

# ----------------------------------------------------------------------------
# Levers, each alone on the released layout
# ----------------------------------------------------------------------------
# Registers are already the kit's smallest scan flip-flop, so no lever
# reaches their power but through the clock slew and the loads on Q.
puts [format "%-34s %6s %9s %9s %9s %9s %8s %8s" lever cells sequential logic clock "std cells" "setup" "hold"]
# A layout from a clock tree trial gives its own row and its counts alone.
if {[info exists ::env(ECO4_PLACED)]} {
  forecast_row "clock tree stage" 0
  puts [format "clock buffers %d, hold buffers %d" [llength [get_cells -quiet clkbuf*]] [llength [get_cells -quiet hold*]]]
  exit
}
forecast_row "release 1.3" 0

set hold_buffers [cells_matching hold* {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}]
set old [swap_all $hold_buffers HB1xp67_ASAP7_75t_R]
forecast_row "hold buffers to the delay cell" [llength $old]
undo $old

set old [swap_all [cells_matching hold* BUFx4_ASAP7_75t_R] BUFx2_ASAP7_75t_R]
forecast_row "hold buffers BUFx4 to BUFx2" [llength $old]
undo $old

set old [swap_all $clock_buffers BUFx8_ASAP7_75t_R]
forecast_row "clock BUFx12f to BUFx8, all" [llength $old]
undo $old

set old [swap_all $clock_buffers BUFx4_ASAP7_75t_R]
forecast_row "clock BUFx12f to BUFx4, all" [llength $old]
undo $old

set old [swap_all [cells_matching * {SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R}] SDFHx1_ASAP7_75t_R]
forecast_row "registers to SDFHx1, all" [llength $old]
undo $old

set timing [cells_matching rebuffer* {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                                       BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}]
set old [swap_all $timing BUFx2_ASAP7_75t_R]
forecast_row "timing buffers to BUFx2, all" [llength $old]
undo $old

forecast_row "release 1.3, again" 0
