source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] constants.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] rules.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout $::env(MAX_FANOUT) [current_design]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# clock network
# Every net from a clock port down to the register clock pins, through
# buffers, inverters and clock gates. The tree is frozen, so these nets
# keep their wires and are held while the router works.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set work {}
  foreach port {clk_core hclk} {
    lappend work [[$block findBTerm $port] getNet]
  }
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|s?dlclkp)_[0-9]+$} [$master getName]]} {
        continue
      }
      if {[regexp {__s?dlclkp_} [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend work [$output getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

# trunk nets as product rule 1 names them: clock nets with a clock buffer
# somewhere below them, through buffers and clock gates
proc rule_trunk_nets {} {
  set block [ord::get_db_block]
  set repeater {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s|inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
  set trunk {}
  foreach name [clock_network_nets] {
    set work [list [$block findNet $name]]
    set seen [dict create]
    set found 0
    while {!$found && [llength $work] > 0} {
      set net [lindex $work end]
      set work [lrange $work 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp $repeater $master] && $pin eq "A"} {
          set found 1
        } elseif {[regexp {__s?dlclkp_[0-9]+$} $master] && $pin eq "CLK"} {
          lappend work [[[$iterm getInst] findITerm GCLK] getNet]
        }
      }
    }
    if {$found} {
      lappend trunk $name
    }
  }
  return $trunk
}

set ::clock_trunk_nets [clock_network_nets]
set ::eco_repair_args {}
if {[info exists ::env(FUNC_ECO_HOOKS_TCL)] && $::env(FUNC_ECO_HOOKS_TCL) ne ""} {
  source $::env(FUNC_ECO_HOOKS_TCL)
}
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]

proc load_parasitics {} {
  foreach scene {slow fast} rules [list $::env(RCX_RULES_MAX) $::env(RCX_RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.spef
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.spef
    read_spef -corner shift_$scene $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.spef
  }
}

proc design_rule_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

# placement and cell record, to find what the change moved
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

set start [cell_record]
set clock_nets $::clock_trunk_nets
set trunks [rule_trunk_nets]
puts "clock network: [llength $clock_nets] nets, [llength $trunks] of them trunk nets; all are held while the router works"
load_parasitics
write_timing_report $::env(RESULTS_DIR)/timing_before.rpt "release 1.1 routed database, extracted parasitics"
set start_setup [worst_slack max]
set start_hold [worst_slack min]

# netlist change
# The change list removes the dead cells of the old cones, adds the new
# cones and moves the changed registers' data pins onto them.
global_route -start_incremental
set added {}
set removed 0
set touched [dict create]
set channel [open $::env(ECO_CHANGES) r]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    remove {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "change list: no cell [lindex $words 1]"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "change list: net [lindex $words 1] exists"
      }
      odb::dbNet_create $block [lindex $words 1]
      dict set touched [lindex $words 1] 1
    }
    cell {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL" || [$block findInst [lindex $words 1]] ne "NULL"} {
        error "change list: cannot add [lindex $words 1] of [lindex $words 2]"
      }
      lappend added [odb::dbInst_create $block $master [lindex $words 1]]
    }
    connect {
      lassign [lrange $words 1 3] name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "change list: cannot connect $name/$pin to $net_name"
      }
      [$inst findITerm $pin] connect $net
      dict set touched $net_name 1
    }
    disconnect {
      set iterm [[$block findInst [lindex $words 1]] findITerm [lindex $words 2]]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
      $iterm disconnect
    }
    default {
      if {$line ne ""} {
        error "change list: cannot read '$line'"
      }
    }
  }
}
close $channel
global_connect

# nets that the removals left without pins
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
puts "change: [llength $added] cells added, $removed removed, $emptied empty nets removed"

# first places
# Each new cell starts at the mean of the pins that it connects to, with the
# placed cells held; a few rounds let chains of new cells settle between
# their fixed ends.
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
foreach inst $added {
  dict set places [$inst getName] $centre
}
for {set round 0} {$round < $::env(ECO_PLACE_ROUNDS)} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $places [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}
tie_off_constants

# clock wires
# Every clock net keeps its wires, held while the router works, so a new
# cell must not stand under a clock net's met1, where the router would find
# no way into its pins. Placement blockages over those shapes keep the new
# cells clear of them while they are legalized.
proc clock_wire_blockages {} {
  set block [ord::get_db_block]
  set met1 [[ord::get_db_tech] findLayer met1]
  set margin 140
  set blockages {}
  foreach name $::clock_trunk_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getBottomLayer] ne $met1 && [$via getTopLayer] ne $met1} {
          continue
        }
      } elseif {[$shape getTechLayer] ne $met1} {
        continue
      }
      lappend blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    }
  }
  return $blockages
}

# legalize
# Only cells that the change added or resized move; every other cell is
# locked where release 1.1 placed it.
proc legalize_changed {start} {
  set block [ord::get_db_block]
  set status [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set blockages [clock_wire_blockages]
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  dict for {name placement} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $placement
    }
  }
  check_placement -verbose
}

# route again
# Nets of new, resized or moved cells and nets whose pins changed lose their
# wires and get new guides; clock nets keep theirs.
proc reroute_changed {before touched clock_nets} {
  set block [ord::get_db_block]
  set clock [dict create]
  foreach name $clock_nets {
    dict set clock $name 1
  }
  set rerouted [dict create]
  foreach name [dict keys $touched] {
    dict set rerouted $name touched
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] "$name now $now"
      }
    }
  }
  foreach name [dict keys $rerouted] {
    if {[dict exists $clock $name]} {
      error "clock net $name would be routed again ([dict get $rerouted $name]); the clock tree is frozen"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset rerouted $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict keys $rerouted]
}

proc route_changed {clock_nets} {
  set held [hold_nets $clock_nets]
  set antennas -1
  for {set pass 1} {$antennas != 0 && $pass <= $::env(ECO_ANTENNA_ROUNDS)} {incr pass} {
    if {$antennas > 0} {
      release_nets $held
      repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
      check_placement -verbose
      set held [hold_nets $clock_nets]
    }
    detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
    puts "functional eco: $antennas antenna violations after detailed route"
  }
  release_nets $held
  return $antennas
}

# frozen cells
# Registers, macros and the clock tree's cells and nets keep their sizes
# and places through every repair, so that the tree and its sinks stay as
# release 1.1 built them.
set frozen_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    lappend frozen_cells [$inst getName]
  }
}
foreach name $clock_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend frozen_cells [[$iterm getInst] getName]
    }
  }
}
# names hold brackets, so the objects are found by name, not by pattern
set_dont_touch [lmap name [lsort -unique $frozen_cells] {sta::find_instance $name}]
set_dont_touch [lmap name $clock_nets {sta::find_net $name}]
puts "frozen: [llength [lsort -unique $frozen_cells]] registers, macros and clock cells, [llength $clock_nets] clock nets"

# repair before routing
# The new cones' nets have no wires yet, so their parasitics are estimated
# from placement; the rest keep release 1.1's extraction.
legalize_changed $start
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::eco_repair_args
legalize_changed $start
puts [format "functional eco: before routing, worst setup %.3f ns, worst hold %.3f ns" [worst_slack max] [worst_slack min]]
set rerouted [reroute_changed $start $touched $clock_nets]
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
set all_rerouted [dict create]
foreach name $rerouted {
  dict set all_rerouted $name 1
}
puts "functional eco: [llength $rerouted] nets routed again"
set antennas [route_changed $clock_nets]
load_parasitics

# repair rounds
# Setup, hold and design rules of the changed logic, with the same
# legalizing and routing; the clock tree is left as it is.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup_short [expr {[worst_slack max] < $::env(ECO_SETUP_MARGIN)}]
  set hold_short [expr {[worst_slack min] < $::env(ECO_HOLD_MARGIN)}]
  set rules_broken [expr {[design_rule_violations] > 0}]
  puts "functional eco round $round: setup short $setup_short, hold short $hold_short, design rules broken $rules_broken, antenna violations $antennas"
  if {!$setup_short && !$hold_short && !$rules_broken && $antennas == 0} {
    break
  }
  set before [cell_record]
  global_route -start_incremental
  if {$rules_broken} {
    repair_design
  }
  if {$setup_short} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::eco_repair_args
  }
  if {$hold_short} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::eco_repair_args
  }
  legalize_changed $start
  set rerouted [reroute_changed $before [dict create] $clock_nets]
  foreach name $rerouted {
    dict set all_rerouted $name 1
  }
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
  set antennas [route_changed $clock_nets]
  load_parasitics
}
if {$antennas != 0} {
  error "$antennas antenna violations left after the functional ECO"
}

# size of the change against release 1.1
set end [cell_record]
set cells_added {}
set cells_removed {}
set cells_resized {}
set cells_moved {}
dict for {name record} $end {
  if {![dict exists $start $name]} {
    lappend cells_added $name
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $record 0]} {
    lappend cells_resized $name
  } elseif {[lrange [dict get $start $name] 1 end] ne [lrange $record 1 end]} {
    lappend cells_moved $name
  }
}
dict for {name record} $start {
  if {![dict exists $end $name]} {
    lappend cells_removed $name
  }
}
set report [open $::env(RESULTS_DIR)/changes.txt w]
puts $report "cells added [llength $cells_added]"
puts $report "cells removed [llength $cells_removed]"
puts $report "cells resized [llength $cells_resized]"
puts $report "cells moved [llength $cells_moved]"
puts $report "nets routed again [dict size $all_rerouted]"
foreach name $cells_added {
  puts $report "added $name [lindex [dict get $end $name] 0]"
}
foreach name $cells_removed {
  puts $report "removed $name [lindex [dict get $start $name] 0]"
}
foreach name $cells_resized {
  puts $report "resized $name [lindex [dict get $start $name] 0] [lindex [dict get $end $name] 0]"
}
foreach name $cells_moved {
  puts $report "moved $name from [lrange [dict get $start $name] 1 end] to [lrange [dict get $end $name] 1 end]"
}
close $report
puts "functional eco: [llength $cells_added] cells added, [llength $cells_removed] removed, [llength $cells_resized] resized, [llength $cells_moved] moved, [dict size $all_rerouted] nets routed again"

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_timing_report $::env(RESULTS_DIR)/timing.rpt "after the functional ECO, extracted parasitics"

# final checks
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "functional eco: worst setup %.3f ns (release 1.1 %.3f), worst hold %.3f ns (release 1.1 %.3f) over both modes and corners" \
  $setup $start_setup $hold $start_hold]
if {$setup < 0 || $hold < 0} {
  error "timing fails after the functional ECO: worst setup $setup ns, worst hold $hold ns"
}
set bare [unbuffered_ports]
if {[llength $bare] > 0} {
  error "[llength $bare] ports without a buffer of their own: [lrange $bare 0 9]"
}
check_constants "functional eco"
check_macro_inputs "functional eco"
set faults [trunk_access_faults $trunks]
puts "functional eco: [llength $trunks] trunk nets, [fault_text $faults]"
