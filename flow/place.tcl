foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] rules.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout $::env(MAX_FANOUT) [current_design]

# corridor
# The placer packs the corridor between the two macro pairs with logic, and
# global routing then overflows at its mouths. A soft blockage keeps global
# placement out of it. The read channels stay open, because the read
# registers must sit under the dout1 pins.
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $box]
  }
}
dict for {y boxes} $rows {
  set boxes [lsort -integer -index 0 $boxes]
  set west [lindex $boxes 1 1]
  set east [lindex $boxes 2 1]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# west port registers
# The flop that each west input reaches, or that drives each west output,
# through buffers and inverter pairs alone is moved beside its pin, so that
# the front end's 8.1 ns budgets are spent outside the block. Each takes the
# padded slot nearest its pin, clear of the taps, and legalization moves the
# cells that global placement left there. Fixed through global placement,
# they moved its result enough to raise the clock tree's insertion delay
# by 0.25 ns.
proc port_registers {net direction {inverted 0} {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set flop [regexp {__se?df[a-z]+_[0-9]+$} $master]
    set buffer [regexp {__(buf|clkbuf)_[0-9]+$} $master]
    set inverter [regexp {__(inv|clkinv)_[0-9]+$} $master]
    set output [expr {$buffer ? "X" : "Y"}]
    set next [expr {$inverted ^ $inverter}]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      if {$flop && $pin eq "D" && !$inverted} {
        lappend found $inst
      } elseif {($buffer || $inverter) && $depth < 8} {
        lappend found {*}[port_registers [[$inst findITerm $output] getNet] INPUT $next [expr {$depth + 1}]]
      }
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {$flop && $pin eq "Q" && !$inverted} {
        lappend found $inst
      } elseif {($buffer || $inverter) && $depth < 8} {
        lappend found {*}[port_registers [[$inst findITerm A] getNet] OUTPUT $next [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set west_registers {}
foreach bterm [$block getBTerms] {
  set pin_box [$bterm getBBox]
  if {[$pin_box xMin] != [$die xMin] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set registers [port_registers [$bterm getNet] [$bterm getIoType]]
  if {[llength $registers] == 0} {
    error "west port [$bterm getName] reaches no register through buffers alone"
  }
  foreach inst $registers {
    lappend west_registers [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] \
      [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst [$bterm getName]]
  }
}

# fixed cells by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_low [lindex [lsort -integer -index 0 $west_registers] 0 0]
set pin_high [lindex [lsort -integer -index 0 $west_registers] end 0]
set reach [expr {60 * $dbu}]
set west_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $pin_low - $reach || [$box yMin] > $pin_high + $reach || [$box xMin] > [$die xMin] + $reach} {
    continue
  }
  lappend west_rows $row
  set row_spans([$row getName]) {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] > [$die xMin] + 2 * $reach
      || [$box yMax] < $pin_low - $reach || [$box yMin] > $pin_high + $reach} {
    continue
  }
  foreach row $west_rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend row_spans([$row getName]) [list [$box xMin] [$box xMax]]
    }
  }
}

proc first_free {start width spans} {
  set x $start
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$x + $width > $low && $x < $high} {
      set x [expr {max($x, $high)}]
    }
  }
  return $x
}

set farthest 0
foreach entry [lsort -integer -index 0 $west_registers] {
  lassign $entry pin_y pin_x inst port
  set master [$inst getMaster]
  set padded [expr {[$master getWidth] + 2 * $site_width}]
  set best {}
  foreach row $west_rows {
    set row_box [$row getBBox]
    set x [first_free [$row_box xMin] $padded $row_spans([$row getName])]
    if {$x + $padded > [$row_box xMax]} {
      continue
    }
    set centre_x [expr {$x + $site_width + [$master getWidth] / 2}]
    set centre_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    set cost [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x]
    }
  }
  if {$best eq ""} {
    error "no free slot beside pin $port for [$inst getName]"
  }
  lassign $best cost row x
  lappend row_spans([$row getName]) [list $x [expr {$x + $padded}]]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x + $site_width}] [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  set farthest [expr {max($farthest, $cost)}]
}
puts [format "west registers: %d beside their pins, at most %.1f um away" \
  [llength $west_registers] [expr {$farthest / double($dbu)}]]

# design rules
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# port buffers and the scan_en and test_mode tree
# Both test ports are held at 0 by case analysis, under which port buffering
# skips them and repair may leave their nets unbuffered, so the case is
# lifted while their buffers and trees are built. The scan ports are
# buffered here, once the chains are stitched.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 $test_ports

# constant nets
source [file join [file dirname [info script]] constants.tcl]
tie_off_constants

# SRAM inputs
source [file join [file dirname [info script]] macro_pins.tcl]
buffer_macro_inputs

set scan_enable [[$block findBTerm scan_en] getNet]
set direct_loads [llength [$scan_enable getITerms]]
puts "scan_en tree: [llength [repeaters_under $scan_enable]] buffers and inverters, $direct_loads loads on the port's own net"
if {$direct_loads > $::env(MAX_FANOUT)} {
  error "scan_en drives $direct_loads loads without a buffer tree"
}

# legalization
detailed_placement
check_placement -verbose

# setup repair with ideal clocks
# Removing buffers can take a port's own buffer, so none are removed here.
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement -verbose

# SRAM input drivers
# Repair after the clock tree may resize, move or remove the gate that drives
# an SRAM input from close by, which leaves a long wire into the pin, so each
# such net is held under dont_touch as the pins' own buffers are, and so is
# its driver unless it is a register or a clkbuf. The tree builder cannot
# reach a clock pin under dont_touch, and the clock stage sizes every clkbuf
# outside the trunk as a leaf.
set held_drivers 0
foreach iterm [macro_input_pins] {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$driver isOutputSignal] || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    if {![$master isSequential] && ![regexp {__clkbuf_[0-9]+$} [$master getName]]} {
      $inst setDoNotTouch 1
    }
    incr held_drivers
  }
}
puts "macro inputs: $held_drivers drivers beside SRAM pins held"

# macros and supplies
source [file join [file dirname [info script]] check_design.tcl]
check_constants place
check_macro_inputs place

# port buffers
source [file join [file dirname [info script]] report.tcl]
set bare [unbuffered_ports]
if {[llength $bare] > 0} {
  error "[llength $bare] ports without a buffer of their own: [lrange $bare 0 9]"
}

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report $::env(RESULTS_DIR)/timing.rpt
set channel [open $report w]
puts $channel "ideal clocks, slow corner, placement parasitics"
puts $channel ""
foreach clock {clk_core hclk {path delay}} {
  set failing [find_timing_paths -path_group [list $clock] -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group [list $clock] -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  puts $channel [format "setup %-10s WNS %7.3f ns  TNS %9.3f ns  %d failing endpoints" \
    $clock $wns $tns [llength $failing]]
  puts [format "setup %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $clock $wns $tns [llength $failing]]

  # failing endpoints by unit
  # A unit is the first level of an instance name, with indices folded.
  set units [dict create]
  foreach path $failing {
    set pin [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set unit_pair {}
    foreach name [list $start $pin] {
      if {[string first / $name] < 0} {
        lappend unit_pair port
      } else {
        regexp {^[^./]+} $name unit
        regsub -all {\[[0-9]+\]} $unit {[*]} unit
        lappend unit_pair $unit
      }
    }
    set key [join $unit_pair " -> "]
    if {[dict exists $units $key]} {
      lassign [dict get $units $key] count worst_slack
      dict set units $key [list [expr {$count + 1}] [expr {min($worst_slack, [get_property $path slack])}]]
    } else {
      dict set units $key [list 1 [get_property $path slack]]
    }
  }
  dict for {key value} $units {
    puts $channel [format "  %-50s %5d endpoints, worst %7.3f ns" $key {*}$value]
  }
}
set hold 1e9
foreach path [find_timing_paths -path_delay min -group_path_count 1] {
  set hold [expr {min($hold, [get_property $path slack])}]
}
puts $channel [format "hold       all        WNS %7.3f ns" $hold]
puts $channel [format "design rules: %d slew, %d capacitance and %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $channel ""
close $channel
foreach clock {clk_core hclk} {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $report
}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
