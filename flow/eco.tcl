source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] constants.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]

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

# clock trunks
# The router moves neighbours too, so the trunks keep their layer hook here.
set ::clock_trunk_nets {}
set channel [open $::env(TRUNK_GUIDES) r]
set inside 0
while {[gets $channel line] >= 0} {
  if {$line eq "("} {
    set inside 1
  } elseif {$line eq ")"} {
    set inside 0
  } elseif {!$inside} {
    lappend ::clock_trunk_nets $line
  }
}
close $channel
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# extracted parasitics
# Slow corner with the maximum RC rules, fast with the minimum.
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

proc tree_nets {net} {
  global repeater_pattern inverter_pattern
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || (![regexp $repeater_pattern $name] && ![regexp $inverter_pattern $name])} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Only the test-port trees get the margin: on other long nets, such as the
# SRAM write data, extra buffers left long met4 wires into macro pins that
# sign-off's antenna check failed.
proc repair_test_port_trees {} {
  set block [ord::get_db_block]
  set tree [dict create]
  foreach port {scan_en test_mode} {
    foreach net [tree_nets [[$block findBTerm $port] getNet]] {
      dict set tree [$net getName] 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $tree [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "test-port trees: [dict size $tree] nets repaired with a 20% margin"
}

set block [ord::get_db_block]
set heads [read_clock_heads $::env(CLOCK_HEADS)]
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
load_parasitics
write_timing_report $::env(RESULTS_DIR)/timing_before.rpt "routed design before the ECO, extracted parasitics"

# hold buffers that the routed wires show are not needed
# Each chain is timed through each of its ends in every scene, both modes at
# both corners. Where every path through it keeps the margin less the
# chain's own delay, the chain is taken out and its driver's net is routed
# again. A chain that a port drives or reads stays, so that every port
# keeps its own buffer. The next round times the result on new wires and
# repairs the ends that fall under the margin.
proc trim_hold_buffers {margin} {
  set block [ord::get_db_block]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set removed {}
  set drivers {}
  set kept_chains 0
  set kept_buffers 0
  set untimed 0
  set chains [hold_chains]
  foreach chain $chains {
    set least ""
    if {![dict get $chain port]} {
      foreach tail [dict get $chain tails] {
        foreach scene $scenes {
          set timing [chain_end_timing [dict get $chain head] $tail $scene]
          if {$timing eq ""} continue
          lassign $timing slack delay
          set without [expr {$slack - $delay}]
          if {$least eq "" || $without < $least} {
            set least $without
          }
        }
      }
    }
    if {[dict get $chain port] || ($least ne "" && $least < $margin)} {
      incr kept_chains
      incr kept_buffers [llength [dict get $chain buffers]]
      continue
    }
    if {$least eq ""} {
      incr untimed
    }
    lappend removed {*}[lmap inst [dict get $chain buffers] { $inst getName }]
    lappend drivers [dict get $chain driver]
  }
  if {[llength $removed] > 0} {
    remove_buffers [get_cells $removed]
  }
  set left [lmap name $removed { if {[$block findInst $name] eq "NULL"} continue; set name }]
  if {[llength $left] > 0} {
    error "[llength $left] hold buffers were not taken out: [lrange $left 0 9]"
  }
  set nets {}
  foreach driver $drivers {
    set inst [$block findInst [file dirname $driver]]
    set net [[$inst findITerm [file tail $driver]] getNet]
    lappend nets [$net getName]
  }
  puts [format "hold buffers: %d of %d chains taken out (%d buffers; %d on no constrained path), %d chains (%d buffers) kept, margin %.3f ns" \
    [llength $drivers] [llength $chains] [llength $removed] $untimed $kept_chains $kept_buffers $margin]
  return [lsort -unique $nets]
}

# nets named in an antenna report
proc antenna_nets {path} {
  set names {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name [string map {\\ {}} $name]
    }
  }
  close $channel
  return $names
}

# rounds
# Each round mends what the extracted parasitics show: clock branches that
# come early since the tree was balanced on estimates, setup, hold and
# design rules. Its cells are placed and routed incrementally.
set targets [dict create]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  # Each round's clock balance moves branches, so chains are judged again
  # on each round's wires. The nets of the chains taken out have lost their
  # parasitics, so hold is repaired in the next round, on new wires.
  set trimmed_nets [trim_hold_buffers $::env(HOLD_MARGIN)]
  set setup_short [expr {[worst_slack max] < $::env(ECO_SETUP_MARGIN)}]
  set hold_short [expr {[worst_slack min] < $::env(HOLD_MARGIN)}]
  if {[llength $trimmed_nets] > 0} {
    set hold_short 0
  }
  lift_test_ports
  set rules_broken [expr {[design_rule_violations] > 0}]
  hold_test_ports
  set before [dict create]
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set status [$inst getName] [$inst getPlacementStatus]
  }

  global_route -start_incremental
  set delays {}
  set touched {}
  dict for {clock list} $heads {
    set target [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : ""}]
    set floor [expr {$clock eq "hclk" && [dict exists $targets clk_core] ? [dict get $targets clk_core] : ""}]
    lassign [balance_branches $clock $list $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_CELLS) $target $floor] \
      target new nets
    dict set targets $clock $target
    lappend delays {*}$new
    lappend touched {*}$nets
  }
  foreach name $delays {
    set_dont_touch [get_cells $name]
    set net [get_full_name [get_nets -of_objects [get_pins $name/X]]]
    lappend ::clock_trunk_nets $net
  }
  puts "eco round $round: [llength $delays] delay cells added, [llength $touched] removed, setup short $setup_short, hold short $hold_short, design rules broken $rules_broken, antenna violations $antennas"
  lappend touched {*}$trimmed_nets
  if {$round > 1 && [llength $delays] == 0 && [llength $touched] == 0 && !$setup_short && !$hold_short && !$rules_broken && $antennas == 0} {
    global_route -end_incremental
    break
  }
  # The first round repairs the test-port trees with a 20% margin on the
  # routed wires, because they are judged here for the first time since the
  # clock tree stage, and the margin covers the difference between this
  # extraction and sign-off's.
  if {$rules_broken || $round == 1} {
    lift_test_ports
    # sign-off's extraction reads about 3% more slew than this one, and a
    # plain repair leaves nets just under the limit
    repair_design -slew_margin 5 -cap_margin 5
    repair_test_port_trees
    hold_test_ports
  }
  if {$setup_short} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
  }
  if {$hold_short} {
    repair_hold $::env(HOLD_MARGIN)
  }

  # Unchanged cells are locked while the new and resized ones are
  # legalized, so that only those move.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $placement
    }
  }
  foreach name $delays {
    [$block findInst $name] setPlacementStatus FIRM
  }
  check_placement -verbose

  # Nets of new, resized or moved cells lose their wires and are routed
  # again from new guides.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    lappend changed $inst
  }
  set rerouted [dict create]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $rerouted $name]} {
      dict set rerouted $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach inst [lsort -unique $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  # Trunk nets that break the antenna rules are routed again, and repaired
  # before their pins get via stacks, so that a diode's pin gets one too.
  # Gate outputs are held under dont_touch as trunks are, so they count here
  # too (a coefficient gate's output broke the side-area ratio in trial w1).
  set antenna_trunks {}
  if {$antennas > 0} {
    set violating [antenna_nets $::env(RESULTS_DIR)/antenna.rpt]
    foreach name [clock_trunk_nets -gates] {
      if {$name in $violating} {
        lappend antenna_trunks $name
        set net [$block findNet $name]
        if {![dict exists $rerouted $name] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted $name 1
      }
    }
  }
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
  puts "eco round $round: [llength [lsort -unique $changed]] cells changed, [dict size $rerouted] nets routed again"
  if {[llength $antenna_trunks] > 0} {
    set freed {}
    foreach name $antenna_trunks {
      set net [$block findNet $name]
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend freed $net
      }
    }
    repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    foreach net $freed {
      $net setDoNotTouch 1
    }
    check_placement -verbose
    puts "eco round $round: [llength $antenna_trunks] trunk nets with antenna violations repaired before routing"
  }

  # Trunk nets that keep their wires are held, and those routed again get
  # via stacks over their pins first.
  set trunks [clock_trunk_nets]
  set kept [lmap name $trunks {
    if {[dict exists $rerouted $name]} { continue } else { set name }
  }]
  set held [hold_nets $kept]
  add_trunk_pin_access [lmap name $trunks {
    if {[dict exists $rerouted $name]} { set name } else { continue }
  }]

  # Rerouted long nets can break the antenna rules again, so repair and
  # routing repeat until none is left.
  set antennas -1
  for {set pass 1} {$antennas != 0 && $pass <= $::env(ECO_ANTENNA_ROUNDS)} {incr pass} {
    if {$antennas > 0} {
      # held wires over pins would fail the placement check
      release_nets $held
      # Repair leaves dont_touch nets alone. A trunk net whose end is a small
      # leaf or delay cell can break the ratio, so it is held no longer and
      # is repaired and routed with the rest.
      set violating [antenna_nets $::env(RESULTS_DIR)/antenna.rpt]
      set kept [lmap name $kept {
        if {$name in $violating} { continue } else { set name }
      }]
      set freed {}
      foreach name [clock_trunk_nets -gates] {
        set net [$block findNet $name]
        if {$name ni $kept && $net ne "NULL" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend freed $net
        }
      }
      repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
      foreach net $freed {
        $net setDoNotTouch 1
      }
      check_placement -verbose
      set held [hold_nets $kept]
    }
    # A fenced route first, then a plain one, since the fences' spacing to
    # neighbouring pins stops the router short of its antenna repair.
    if {$::env(TRUNK_FENCES)} {
      set fences [add_trunk_fences $trunks]
      detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
      remove_obstructions $fences
    }
    detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
    puts "eco round $round: $antennas antenna violations after detailed route"
  }
  release_nets $held
  load_parasitics
}

# trunk faults
# A gate's output net with a buffer below it is a trunk too, though the
# rounds neither hold nor fence it. A trunk with met1 or met2 outside its
# cells is routed again alone, over via stacks and between fences, with
# every other trunk held.
set all_trunks [clock_trunk_nets -gates]
set faults [trunk_access_faults $all_trunks]
for {set pass 1} {[dict size $faults] > 0 && $pass <= 2} {incr pass} {
  set names [dict keys $faults]
  puts "eco: trunk repair pass $pass on [llength $names] nets: [fault_text $faults]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set held [hold_nets [lmap name $all_trunks {
    if {$name in $names} { continue } else { set name }
  }]]
  add_trunk_pin_access $names
  set fences [add_trunk_fences $all_trunks]
  detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  remove_obstructions $fences
  # a plain route ends what the fences left open
  detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  release_nets $held
  set faults [trunk_access_faults $all_trunks]
}
puts "eco: trunk [fault_text $faults]"
if {$antennas != 0} {
  error "$antennas antenna violations left after the ECO"
}

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_timing_report $::env(RESULTS_DIR)/timing.rpt "after the ECO, extracted parasitics"
write_branch_report $::env(RESULTS_DIR)/branches.txt $heads

# final checks
# Setup and hold must hold in both modes at both corners, and every port
# must keep its own buffer through the repairs.
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns over both modes and corners" $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "timing fails after the ECO: worst setup $setup ns, worst hold $hold ns"
}
# the last round may have moved branches after its own hold test
if {$hold < $::env(HOLD_MARGIN)} {
  error "hold under the margin after the ECO: $hold ns against $::env(HOLD_MARGIN) ns"
}
set bare [unbuffered_ports]
if {[llength $bare] > 0} {
  error "[llength $bare] ports without a buffer of their own: [lrange $bare 0 9]"
}
check_constants eco
check_macro_inputs eco

# clk_core tree as sign-off reads it
# The router's extraction reads the tree earlier than the sign-off
# extraction does at the slow corner (release 1.0 layout: insertion 3.404
# against 3.499 ns, skew 0.441 against 0.468 ns), so the stated offsets are
# added before the figures are held to the aims, which keep a margin below
# the limits.
set latencies [dict values [sink_latencies clk_core slow]]
set insertion [expr {[tcl::mathfunc::max {*}$latencies] + $::env(CLOCK_INSERTION_OFFSET)}]
set skew [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies] + $::env(CLOCK_SKEW_OFFSET)}]
puts [format "eco: clk_core at the slow corner as sign-off reads it: insertion %.3f ns (aim %.3f), skew %.3f ns (aim %.3f)" \
  $insertion $::env(CLOCK_INSERTION_AIM) $skew $::env(CLOCK_SKEW_AIM)]
if {$insertion > $::env(CLOCK_INSERTION_AIM) || $skew > $::env(CLOCK_SKEW_AIM)} {
  puts "eco: clk_core tree misses its aim; the clock report judges the limits"
}
