source [file join [file dirname [info script]] report.tcl]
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

# layers
# Clock nets that reach no register or macro clock pin, the trunks, keep to
# the clock layer range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock trunks
# The clock tree stage routed the trunks alone and wrote their guides.
proc read_guide_file {path} {
  set channel [open $path r]
  set guides [dict create]
  set name ""
  while {[gets $channel line] >= 0} {
    if {$line eq "("} {
      continue
    } elseif {$line eq ")"} {
      set name ""
    } elseif {$name eq ""} {
      set name $line
      dict set guides $name {}
    } else {
      dict lappend guides $name $line
    }
  }
  close $channel
  return $guides
}
set trunk_guides [read_guide_file $::env(TRUNK_GUIDES)]
set ::clock_trunk_nets [dict keys $trunk_guides]

# The router's own hook may hold the trunks to their layers more firmly than
# the clock layer range does.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# global route
# Detailed routing starts only from a global route without overflow, which
# shows as an empty congestion report.
proc check_overflow {report} {
  set edges 0
  if {[file exists $report]} {
    set channel [open $report r]
    set edges [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  if {$edges > 0} {
    error "global route overflows on $edges gcell edges, see $report"
  }
  puts "global route: no overflow"
}

global_route -verbose -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -guide_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).guide \
  -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
write_timing_report $::env(RESULTS_DIR)/timing_grt.rpt "after global route, global-route parasitics"
check_overflow $::env(RESULTS_DIR)/congestion.rpt

# repair on global routes
# Only what fails is repaired, since repair also pads ends and nets that meet
# their limits narrowly. A repaired design is routed again in full, because
# an incremental route left overflow at the mouths of the read channels.
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set repaired 0
if {$violations > 0} {
  repair_design
  set repaired 1
}
if {[worst_slack max] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal
  set repaired 1
}
if {[worst_slack min] < $::env(HOLD_MARGIN)} {
  repair_hold $::env(HOLD_MARGIN)
  set repaired 1
}
if {$repaired} {
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
    -guide_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).guide \
    -congestion_report_file $::env(RESULTS_DIR)/congestion_repaired.rpt
  check_overflow $::env(RESULTS_DIR)/congestion_repaired.rpt
}

# antennas
# Repair leaves dont_touch nets alone, and the clock trunks are held so from
# the tree on. A delay cell's small input at the end of a long trunk wire
# breaks the ratio there, so the trunks are free for this repair alone.
set freed {}
foreach name [clock_trunk_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend freed $net
  }
}
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
foreach net $freed {
  $net setDoNotTouch 1
}
check_placement -verbose
estimate_parasitics -global_routing
write_timing_report $::env(RESULTS_DIR)/timing_repaired.rpt "after repair on global routes, global-route parasitics"

# trunk guides
# The clock trunks take the guides that the clock tree stage made for them
# alone, on met3 and met4.
write_guides $::env(RESULTS_DIR)/$::env(DESIGN_NAME).guide
set guides [read_guide_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).guide]
dict for {name boxes} $trunk_guides {
  if {![dict exists $guides $name]} {
    error "trunk net $name has no global route"
  }
  dict set guides $name $boxes
}
set channel [open $::env(RESULTS_DIR)/merged.guide w]
dict for {name boxes} $guides {
  puts $channel $name
  puts $channel "("
  puts $channel [join $boxes \n]
  puts $channel ")"
}
close $channel
read_guides $::env(RESULTS_DIR)/merged.guide
puts "trunk guides: [dict size $trunk_guides] nets"

# via stacks over the trunk pins
add_trunk_pin_access [dict keys $trunk_guides]

# detailed route
# The router's hook names the trunk nets to route first, on their own guides'
# layers, in ::trunk_route_args.
set rule_trunks [clock_trunk_nets]
if {![info exists ::trunk_route_args]} {
  set ::trunk_route_args {}
}
set fences {}
if {$::env(TRUNK_FENCES)} {
  set fences [add_trunk_fences $rule_trunks]
}
detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  {*}$::trunk_route_args
if {[llength $fences] > 0} {
  remove_obstructions $fences
  # the fences' spacing stopped the route short of its antenna repair
  detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    {*}$::trunk_route_args
}
set faults [trunk_access_faults $rule_trunks]
puts "trunk access after detailed route: [fault_text $faults]"
set antenna_violations [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
puts "antenna violations after detailed route: $antenna_violations"

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

# extracted timing
# Slow corner with the maximum RC rules, fast with the minimum.
foreach scene {slow fast} rules [list $::env(RCX_RULES_MAX) $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.spef
  read_spef -corner shift_$scene $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.spef
}
write_timing_report $::env(RESULTS_DIR)/timing.rpt "after detailed route, extracted parasitics"
