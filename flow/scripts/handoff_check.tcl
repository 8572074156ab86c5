# ============================================================================
# handoff_check.tcl : hand-off constraints read back on hand-off views
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is not given"
  }
  return $::env($name)
}

source [setting LEVEL_SETTINGS]
source [file dirname [info script]]/handoff_summary.tcl

set corner       [setting HANDOFF_CORNER]
set platform_dir [setting PLATFORM_DIR]
set check_dir    [setting HANDOFF_CHECK_DIR]
set netlist      [setting HANDOFF_NETLIST]
set spef         [setting HANDOFF_SPEF]
set sdc          [setting HANDOFF_SDC]
set block_dir    [expr {[llength $partition_masters] ? [setting HANDOFF_BLOCK_DIR] : ""}]

set_thread_count [setting NUM_THREADS]
file mkdir $check_dir

# Every line of check.rpt starts with a keyword and the last one is "end",
# so that a session cut short is never read as complete.
set report [open $check_dir/check.rpt w]
proc record {args} {
  puts $::report [join $args " "]
  flush $::report
}
record session $design_name $corner [file tail $sdc]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The LEFs are read as in any layout session, so the partition's abstract
# is tried against the top's netlist too.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor $threshold_flavors {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $flavor]_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
foreach master $partition_masters {
  lappend lefs $block_dir/$master.lef
}

set libraries {}
foreach flavor $threshold_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the older of the kit's two releases, as layout reads
    set views [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*]]
    lappend libraries [expr {[llength $views] ? [lindex $views 0] : "$group-$flavor-$corner"}]
  }
}
foreach master $macro_masters {
  lappend libraries $platform_dir/lib/NLDM/$master.lib
}
foreach master $partition_masters {
  lappend libraries $block_dir/${master}_[string tolower $corner].lib
}

set missing 0
foreach path [concat $lefs $libraries [list $netlist $spef $sdc]] {
  if {[file readable $path] && [file size $path] > 0} {
    record input $path
  } else {
    record missing $path
    incr missing
  }
}
if {$missing} {
  error "$missing inputs are missing"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
foreach path $lefs {
  read_lef $path
}
foreach path $libraries {
  read_liberty $path
}
read_verilog $netlist
link_design $design_name

# The timing netlist holds no fill or tap cells, so every leaf must have
# a timing view.
set unlinked 0
foreach inst [get_cells *] {
  set view [get_property $inst liberty_cell]
  if {$view eq "" || $view eq "NULL"} {
    record unlinked [get_full_name $inst] [get_property $inst ref_name]
    incr unlinked
  }
}
record link cells [llength [get_cells *]] unlinked $unlinked

read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Object queries are watched while the constraints are read, because the
# timer only warns on a name that matches nothing and drops the command.
set query_commands {get_cells get_pins get_nets get_ports get_clocks get_lib_cells}
set unmatched 0

proc watched_query {command args} {
  set result [uplevel 1 [list ::handoff_original_$command {*}$args]]
  if {![llength $result] && "-quiet" ni $args} {
    record unmatched $command [lindex $args end]
    incr ::unmatched
  }
  return $result
}

foreach command $query_commands {
  rename ::$command ::handoff_original_$command
  interp alias {} ::$command {} watched_query $command
}
set sdc_status [catch {read_sdc $sdc} sdc_message]
foreach command $query_commands {
  rename ::$command {}
  rename ::handoff_original_$command ::$command
}
if {$sdc_status} {
  record error read_sdc [string map {\n " "} $sdc_message]
}
record constraints unmatched $unmatched clocks [llength [all_clocks]]

# ----------------------------------------------------------------------------
# Annotation, setup and slack
# ----------------------------------------------------------------------------
# A driver without wires is accepted only where its net has no load, as at
# the unused carry outputs of full adders.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    set loads 0
    foreach pin [get_pins -quiet $name] {
      set net [$pin net]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [get_pins -of_objects $net]] - 1}]
      }
    }
    if {$loads > 0} {
      record unannotated $name loads $loads
      incr loaded
    }
  }
}
record annotation loaded_unannotated $loaded

write_setup_summary $check_dir/setup.rpt
write_slack_summary $check_dir/slack.rpt
record end
close $report
