# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================
# Run from the project's root as 'gatesyn tools/synth.tcl'. The Makefile sets
# SYNTH_TOP, SYNTH_FILES, SYNTH_BLACKBOX, SYNTH_RESETS, SYNTH_SDC, SYNTH_OUT,
# SYNTH_VT, ASAP7_LIB and NUM_THREADS.

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set lib_dir   $::env(ASAP7_LIB)
set report    $out_dir/reports
file mkdir $report
file delete $report/clock_slack.txt

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Flops and the clock gate come from the first threshold only, so the other
# thresholds add combinational cells alone.
set vt_list   $::env(SYNTH_VT)
set first_vt  [lindex $vt_list 0]
set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt $vt_list {
  set name [dict get {R RVT L LVT SL SLVT} $vt]
  lappend libraries \
    $lib_dir/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz
}
if {$first_vt ne "R"} {
  error "the sequential library is read for RVT, so RVT must come first"
}

# register files, typical view only, read last
lappend libraries \
  $lib_dir/fakeregfile_64x64.lib \
  $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries

# Plain flops only where a scan twin exists; latches and weak cells are left
# to the layout, as its own dont-use list does.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFLQN*_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  ICGx2*_ASAP7_75t_* ICGx3*_ASAP7_75t_* ICGx4*_ASAP7_75t_*
  ICGx5*_ASAP7_75t_* ICGx6*_ASAP7_75t_* ICGx8*_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options $::env(SYNTH_FILES)

# Registers keep their names and stay apart, so that the sign-off RTL check
# pairs them; a register never holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages -removed $report/removed.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                      > $report/results.txt
report_cell_usage                   > $report/cell_usage.txt
report_estimate -path_count 20      > $report/estimate.txt
report_checks -path_count 50 -format end > $report/endpoints.txt
report_checks -path_count 5         > $report/paths.txt
report_memories                     > $report/memories.txt
write_register_record                 $report/registers.tsv

# worst slack of each clock, and the cell mix
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set listing [open $report/clock_slack.txt a]
  puts $listing "clock $name"
  close $listing
  report_checks -to $clock -format end >> $report/clock_slack.txt
  report_checks -to $clock -path_count 3 > $report/paths_$name.txt
}

set summary [open $report/summary.txt w]
set total       0
set sequential  0
set macros      0
set slvt        0
set area        0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  incr total
  if {[string match {DFF*} $ref] || [string match {SDF*} $ref]} {
    incr sequential
  }
  if {[string match {fakeregfile*} $ref] || [lsearch -exact $::env(SYNTH_BLACKBOX) $ref] >= 0} {
    incr macros
  }
  if {[string match {*_ASAP7_75t_SL} $ref]} {
    incr slvt
  }
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
}
puts $summary [format "cells_total        %10d" $total]
puts $summary [format "cells_sequential   %10d" $sequential]
puts $summary [format "cells_macro        %10d" $macros]
puts $summary [format "slvt_share         %10.1f %%" [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
puts $summary [format "area_with_macros   %10.1f um2" $area]
close $summary

write_netlist $out_dir/1_synth.v
