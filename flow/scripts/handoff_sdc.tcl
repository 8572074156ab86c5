# ============================================================================
# handoff_sdc.tcl : self-contained constraints of one mode at one corner
# ============================================================================

source $::env(LEVEL_SETTINGS)
source [file dirname [info script]]/handoff_summary.tcl
set_thread_count $::env(NUM_THREADS)

set platform_dir $::env(PLATFORM_DIR)
set source_db    $::env(HANDOFF_SOURCE)
set rules_file   $::env(HANDOFF_RULES)
set sdc_file     $::env(SDC_FILE)
set sdc_out      $::env(HANDOFF_SDC)
set corners      $::env(HANDOFF_CORNERS)
set corner       [lindex $corners 0]
set block_dir    [expr {[llength $partition_masters] ? $::env(HANDOFF_BLOCK_DIR) : ""}]

if {[info exists ::env(SDC_NO_DRIVERS)]} {
  error "hand-off constraints keep the ports' driving cells: unset SDC_NO_DRIVERS"
}
foreach path [list $source_db $rules_file $sdc_file] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# Port budgets count from the register clock pin nearest the mean arrival.
# Sign-off times each corner in a session of its own, where the project's
# constraints pick that corner's pin. With several corners loaded, one pin
# was chosen for all of them and the clock latencies of the corners mixed,
# so the file is written one corner a session, as sign-off reads it.
if {[llength $corners] != 1} {
  error "hand-off constraints are written one corner a session, not $corners"
}
define_corners {*}$corners
foreach corner $corners {
  foreach flavor $threshold_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # the older of the kit's two releases, as layout reads
      set views [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*]]
      read_liberty -corner $corner [lindex $views 0]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
  foreach master $partition_masters {
    set view $block_dir/${master}_[string tolower $corner].lib
    if {![file readable $view]} {
      error "missing input $view"
    }
    read_liberty -corner $corner $view
  }
}

# ----------------------------------------------------------------------------
# Routed level and constraints
# ----------------------------------------------------------------------------
# The wires are extracted before the constraints are read, as at sign-off,
# so that port budgets are placed against the routed clock arrival.
set clock_tree_built 1
read_db $source_db
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rules_file -for_timing
read_sdc $sdc_file

file mkdir [file dirname $sdc_out]
write_sdc -digits 4 $sdc_out

# The driving cell is written with the name of the library that the
# session read, which a reader of the file may have under another name. The
# project's constraints name the cell alone, so the library is taken out.
set file [open $sdc_out]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $sdc_out w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Reference results
# ----------------------------------------------------------------------------
# Slack and setup findings under the project's constraints at this corner,
# which the hand-off constraints must give again when read back there.
set reference_dir $::env(HANDOFF_REFERENCE_DIR)
file mkdir $reference_dir
write_slack_summary $reference_dir/slack_[string tolower $corner].rpt $corner
write_setup_summary $reference_dir/setup.rpt
