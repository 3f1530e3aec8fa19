# flat timing of the hand-off netlist and parasitics at one corner
source [file join [file dirname [info script]] handoff_ports.tcl]
set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set corner $::env(CORNER)

read_liberty $::env(CELL_LIB)
read_liberty $::env(MACRO_LIB)
read_verilog $folder/$design.v
link_design $design
read_spef $folder/${design}_$corner.spef

# parasitics
# Unannotated drivers are allowed only on nets that reach nothing else, such
# as unused macro outputs.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation"
}
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  set net [expr {[llength $pins] ? [[lindex $pins 0] net] : [get_nets -quiet $name]}]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
set facts [list "parasitics unannotated $unannotated loaded_unannotated $loaded partial $partial"]

# ports and cells of the netlist
foreach port [all_inputs] {
  lappend facts "port [get_full_name $port] input"
}
foreach port [all_outputs] {
  lappend facts "port [get_full_name $port] output"
}
set masters [dict create]
foreach instance [get_cells *] {
  dict incr masters [get_property $instance ref_name]
}
dict for {master count} $masters {
  lappend facts "master $master $count"
}

# slack as sign-off reads it
if {$::env(CHECK) eq "slack"} {
  read_sdc $::env(SDC)
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  # A later search frees the paths of an earlier one, so each endpoint is
  # named before the next search.
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    lappend facts [format "worst %s %.6f %s" $side $worst [get_full_name [get_property $path endpoint]]]
  }
  write_facts $::env(RESULT) $facts
  exit
}

# port arcs
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
write_facts $::env(RESULT) [concat $facts [port_facts]]
