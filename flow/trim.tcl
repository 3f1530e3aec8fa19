source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] constants.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]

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
set block [ord::get_db_block]
# trunks for the route hook, delay cells' and gates' outputs included
set ::clock_trunk_nets [clock_trunk_nets -gates]

set heads [read_names $::env(TRIM_HEADS)]

# chains named by their heads
set wanted [dict create]
foreach head $heads {
  dict set wanted $head 1
}
set removed {}
set drivers {}
set ends {}
set kept_ports 0
foreach chain [hold_chains] {
  set head [dict get $chain head]
  if {![dict exists $wanted $head]} continue
  dict unset wanted $head
  # every port keeps its own buffer
  if {[dict get $chain port]} {
    incr kept_ports
    continue
  }
  lappend removed {*}[lmap inst [dict get $chain buffers] { $inst getName }]
  lappend drivers [dict get $chain driver]
}
if {[dict size $wanted] > 0} {
  error "[dict size $wanted] chain heads are not the head of a hold-buffer chain: [lrange [dict keys $wanted] 0 9]"
}

set misses [read_names $::env(TRIM_MISSES)]
if {[llength $removed] > 0 || [llength $misses] > 0} {
  global_route -start_incremental
}

# removal
set nets {}
if {[llength $removed] > 0} {
  remove_buffers [get_cells $removed]
  set left [lmap name $removed { if {[$block findInst $name] eq "NULL"} continue; set name }]
  if {[llength $left] > 0} {
    error "[llength $left] hold buffers were not taken out: [lrange $left 0 9]"
  }
  foreach driver $drivers {
    set inst [$block findInst [file dirname $driver]]
    lappend nets [[[$inst findITerm [file tail $driver]] getNet] getName]
  }
}

# delay cells for the readers that miss hold on sign-off's parasitics
# Each goes before its reader, and only the new cells are legalized.
set inserted {}
if {[llength $misses] > 0} {
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  foreach pin $misses {
    set pin [string map {\\ {}} $pin]
    set inst [$block findInst [file dirname $pin]]
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$term eq "NULL" || ![$term isInputSignal]} {
      error "hold miss $pin is no input pin of the layout"
    }
    lappend nets [[$term getNet] getName]
    set buffer [insert_buffer -buffer_cell $::env(TRIM_HOLD_CELL) -load_pins [pin_or_port $pin] \
      -buffer_name hold_trim -net_name hold_trim]
    lappend inserted [get_full_name $buffer]
    lappend nets [[$term getNet] getName]
  }
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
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
  check_placement -verbose
}

# reroute
# The changed nets are routed again with every clock trunk held.
if {[llength $nets] > 0} {
  set nets [lsort -unique $nets]
  # every reader of a rerouted net is timed again, the chains' own and the
  # driver's other loads
  foreach name $nets {
    foreach term [[$block findNet $name] getITerms] {
      if {[$term isInputSignal]} {
        lappend ends [pin_name $term]
      }
    }
  }

  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
  set held [hold_nets [clock_trunk_nets]]
  detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  release_nets $held
  if {[file size $::env(RESULTS_DIR)/drc.rpt] > 0} {
    error "the router left violations after the trim ($::env(RESULTS_DIR)/drc.rpt)"
  }
}
set channel [open $::env(TRIM_ENDS) w]
foreach end [lsort -unique $ends] {
  puts $channel $end
}
close $channel
puts [format "trim: %d chains named, %d taken out (%d buffers), %d kept for a port; %d delay cells for hold misses; %d nets routed again, %d reader pins on them" \
  [llength $heads] [llength $drivers] [llength $removed] $kept_ports [llength $inserted] [llength $nets] [llength [lsort -unique $ends]]]

set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
if {$antennas != 0} {
  error "$antennas antenna violations after the trim"
}
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

# checks on the router's extraction
# Hold is held to 0 here, not to the margin, because the chains were taken
# out on sign-off's parasitics, on which the make rule times the result next.
foreach scene {slow fast} rules [list $::env(RCX_RULES_MAX) $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.spef
}
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.spef
  read_spef -corner shift_$scene $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$scene.spef
}
write_timing_report $::env(RESULTS_DIR)/timing.rpt "after the trim, the router's extraction"
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "trim: worst setup %.3f ns, worst hold %.3f ns over both modes and corners (router's extraction)" $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "timing fails after the trim: worst setup $setup ns, worst hold $hold ns"
}
# the test ports' trees are counted too, as in the ECO
lift_test_ports
set rules [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
hold_test_ports
if {$rules > 0} {
  error "$rules design rule violations after the trim"
}
set bare [unbuffered_ports]
if {[llength $bare] > 0} {
  error "[llength $bare] ports without a buffer of their own: [lrange $bare 0 9]"
}
check_constants trim
check_macro_inputs trim
