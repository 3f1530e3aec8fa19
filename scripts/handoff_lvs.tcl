# the power-aware netlist linked against the cell and macro abstracts
source [file join [file dirname [info script]] handoff_ports.tcl]
set design $::env(DESIGN_NAME)

# the netlist carries no timing, so cells without a Liberty view are expected
suppress_message ORD 2011
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set facts [list "instances [llength [$block getInsts]]"]
foreach bterm [$block getBTerms] {
  lappend facts "port [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
}

# supply pins of every instance
set open 0
set supplies [dict create]
set masters [dict create]
foreach instance [$block getInsts] {
  dict incr masters [[$instance getMaster] getName]
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr open
    } else {
      dict incr supplies "[string tolower [$iterm getSigType]] [$net getName]"
    }
  }
}
lappend facts "open_supply_pins $open"
dict for {key count} $supplies {
  lappend facts "supply $key $count"
}

# masters without a signal pin are physical cells, which the routed netlist leaves out
dict for {name count} $masters {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  lappend facts "master $name $count [expr {$signals ? "logic" : "physical"}]"
}
write_facts $::env(RESULT) $facts
