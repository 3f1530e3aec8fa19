# the block's abstract and timing view in a parent netlist at one corner
source [file join [file dirname [info script]] handoff_ports.tcl]
set design $::env(DESIGN_NAME)

foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(PARENT)
link_design ${design}_parent

# pins of the abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract holds no macro $design"
}
set facts [list "lef_size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"]
foreach mterm [$master getMTerms] {
  lappend facts "lef [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
}

# pins of the timing view
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  error "[llength $cells] cells named $design in the timing views"
}
set cell [lindex $cells 0]
lappend facts "liberty_library [get_name [$cell liberty_library]]"
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      lappend facts "liberty [get_name $member] [sta::liberty_port_direction $member]"
    }
    $members finish
  } else {
    lappend facts "liberty [get_name $port] [sta::liberty_port_direction $port]"
  }
}
$ports finish

# the block instance must be linked to both views
set instance [get_cells -quiet u_block]
if {![llength $instance]} {
  error "the parent netlist has no instance u_block"
}
set linked [[sta::sta_to_db_inst [lindex $instance 0]] getMaster]
lappend facts "instance [$linked getName] [get_full_name [[lindex $instance 0] liberty_cell]]"

# port arcs, with the parent's derates on the view's delay arcs
read_sdc $::env(PORT_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
write_facts $::env(RESULT) [concat $facts [port_facts]]
