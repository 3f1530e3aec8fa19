# hand-off constraints, power-aware netlist and timing views
# Every session reads the sign-off's parasitics, copied into the hand-off
# folder, so that reference pins and view arcs follow the timing that was
# signed off. The flow's own extraction gives 4 to 9% more wire capacitance.
set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)

# timing view of one corner
# One corner a session, and no set_driving_cell, for the reasons given in
# flow/finish.tcl.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corner $::env(VIEW_CORNER)
  read_liberty $::env(LIBERTY_DIR)/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(SRAM_LIB)
  read_db $::env(HANDOFF_DB)

  set channel [open $::env(HANDOFF_SDC) r]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
  set view_sdc $::env(HANDOFF_WORK)/view_$corner.sdc
  set channel [open $view_sdc w]
  puts -nonewline $channel $constraints
  close $channel

  set ::clock_tree_built 1
  read_sdc $view_sdc
  read_spef $folder/${design}_$corner.spef

  # the router's own settings, so that the view's delays are calculated as sign-off's are
  if {[info exists ::env(HANDOFF_VIEW_TCL)] && $::env(HANDOFF_VIEW_TCL) ne ""} {
    source $::env(HANDOFF_VIEW_TCL)
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
  exit
}

# constraints of one mode
# Every corner is loaded with its parasitics, so that each port budget gets
# the one reference pin that lies nearest the mean clock arrival at all of
# them.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  read_liberty -corner $corner $::env(LIBERTY_DIR)/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(HANDOFF_DB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $folder/${design}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set sdc $::env(HANDOFF_WRITE_SDC)
write_sdc -no_timestamp -digits 4 $sdc

# driving cells by name alone
# write_sdc names the first corner's library on each driving cell, which a
# timer loaded with another corner cannot find.
set channel [open $sdc r]
set constraints [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints
set channel [open $sdc w]
puts -nonewline $channel $constraints
close $channel

# every placed instance with its supplies, as LVS compares it with the GDS
if {[info exists ::env(HANDOFF_LVS)]} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_LVS)
}
