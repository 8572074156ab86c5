# ============================================================================
# power.tcl : cell power of the final netlists from pin activity
# ============================================================================
# POWER_STEP=spef   extracts one level's routed database into a SPEF file
# POWER_STEP=power  links both levels' netlists as one design, reads the
#                   parasitics and the activity, and writes the power of
#                   every leaf cell

set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Parasitics of one level
# ----------------------------------------------------------------------------
if {$::env(POWER_STEP) eq "spef"} {
  read_db $::env(POWER_DB)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
  exit
}

if {$::env(POWER_STEP) ne "power"} {
  error "POWER_STEP must be spef or power"
}

# ----------------------------------------------------------------------------
# Kit views, typical corner
# ----------------------------------------------------------------------------
# The kit has two releases of some views; the older one is read, as in the
# layout.
set corner TT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set views [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*]]
    read_liberty [lindex $views 0]
  }
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(POWER_TOP)

if {[info exists ::env(POWER_SDC)]} {
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
}

# Each SPEF is given as its instance path, or - for the top, and the file.
set spefs [expr {[info exists ::env(POWER_SPEFS)] ? $::env(POWER_SPEFS) : {}}]
foreach {path spef} $spefs {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set annotated ""
set unannotated ""
set unannotated_pins {}
set listing 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*$} $line]} {
    continue
  } elseif {[regexp {^saif\s+(\d+)$} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Unannotated pins:$} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend unannotated_pins $pin
  } else {
    error "unread line of the annotation report: $line"
  }
}
if {$annotated eq "" || $unannotated eq ""} {
  error "the annotation report gives no counts"
}

# ----------------------------------------------------------------------------
# Power of every leaf cell
# ----------------------------------------------------------------------------
# Fillers and taps have no Liberty view and draw nothing.
set leaves {}
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![info exists timed($master)]} {
    set timed($master) [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
  }
  if {$timed($master)} {
    lappend leaves $cell
  } else {
    incr physical
  }
}

set report [open $::env(POWER_REPORT) w]
puts $report "# power in W: internal switching leakage total"
puts $report "design $::env(POWER_TOP)"
puts $report "corner $corner"
puts $report "scope $::env(POWER_SCOPE)"
puts $report "saif $::env(POWER_SAIF)"
foreach {path spef} $spefs {
  puts $report "spef $path $spef"
}
puts $report "cells [llength $leaves]"
puts $report "physical $physical"
set scene [sta::cmd_corner]
foreach cell $leaves {
  set master [get_property $cell ref_name]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  puts $report [format "cell %s %s %.6e %.6e %.6e %.6e" [get_full_name $cell] $master \
                  $internal $switching $leakage $total]
}
puts $report "annotated $annotated"
puts $report "unannotated $unannotated"
foreach pin $unannotated_pins {
  puts $report "unannotated_pin $pin"
}
puts $report "end"
close $report

report_power
