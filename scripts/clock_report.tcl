set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)
set clock_name clk_core
set skew_limit 0.6
set insertion_limit 3.5
if {[info exists ::env(SKEW_LIMIT_NS)]} {
  set skew_limit $::env(SKEW_LIMIT_NS)
}
if {[info exists ::env(INSERTION_LIMIT_NS)]} {
  set insertion_limit $::env(INSERTION_LIMIT_NS)
}
set macro_clock_pins 16
set repeater_pattern {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s|inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
set inverter_pattern {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
set gate_pattern {__s?dlclkp_[0-9]+$}

set lines [list "clock report, mode $mode, corner $corner" ""]
file delete -force $report_file
set failures {}

proc finish {status} {
  global lines report_file
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit $status
}

proc plain {name} {
  string map {\\ {}} $name
}

# design and parasitics
if {[catch {
  foreach file [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]] {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CLOCK_SPEF)
} message]} {
  lappend lines "ERROR: the design could not be read: $message"
  finish 2
}
lappend lines "database   $::env(CLOCK_DEF)" "parasitics $::env(CLOCK_SPEF)" "constraints $::env(CLOCK_SDC)" ""

# clock network
# Each net is followed from the clock port through buffers, inverters and
# clock gates; every other load on it is a sink.
proc clock_network {port} {
  global repeater_pattern inverter_pattern gate_pattern
  set nets {}
  set pins {}
  set sinks {}
  # the router names a port's net after the port
  set port_net [get_nets -quiet $port]
  if {$port_net eq "" || [lsearch -exact [get_full_name [get_ports -quiet -of_objects $port_net]] $port] < 0} {
    error "no net on port $port"
  }
  set queue [list [list $port_net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend nets $net
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      set through ""
      if {[regexp $repeater_pattern $master] && $lib_pin eq "A"} {
        set through [expr {$inverted ^ [regexp $inverter_pattern $master]}]
      } elseif {[regexp $gate_pattern $master] && $lib_pin eq "CLK"} {
        set through $inverted
      }
      if {$through eq ""} {
        lappend sinks [list $pin $inverted]
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        # an antenna load gate's output is open
        if {$output_net ne "" && $output_net ne "NULL"} {
          lappend queue [list $output_net $through]
        }
      }
    }
  }
  return [list $nets $pins $sinks]
}

# any error below leaves no verdict
if {[catch {
  lassign [clock_network $clock_name] clock_nets clock_pins clock_sinks

  # annotation
  # Every driver on the clock network must have extracted parasitics, so that a
  # SPEF of another layout cannot pass unnoticed.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated [dict create]
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "Found *" $line]} {
      dict set unannotated [plain $line] 1
    }
  }
  set missing {}
  foreach pin $clock_pins {
    if {[dict exists $unannotated [plain [get_full_name $pin]]]} {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing] > 0} {
    lappend lines "ERROR: [llength $missing] clock network drivers have no parasitics, first [lindex $missing 0]"
    finish 2
  }

  # sinks
  set register_sinks 0
  set macro_sinks 0
  set other_loads {}
  set arrivals {}
  foreach entry $clock_sinks {
    lassign $entry pin inverted
    if {![get_property $pin is_register_clock]} {
      lappend other_loads [get_full_name $pin]
      continue
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      incr macro_sinks
    } else {
      incr register_sinks
    }
    set edge [expr {$inverted ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      lappend lines "ERROR: no clock arrival at [get_full_name $pin]"
      finish 2
    }
    lappend arrivals [list [get_full_name $pin] $late $early]
  }
  if {[llength $arrivals] == 0} {
    lappend lines "ERROR: $clock_name reaches no sink"
    finish 2
  }

  # every register clock pin is on clk_core or hclk
  set clocked [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
      dict set clocked [get_full_name $pin] 1
    }
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  set unclocked [lsort -unique $unclocked]

  # skew and insertion
  set by_late [lsort -real -index 1 $arrivals]
  set by_early [lsort -real -index 2 $arrivals]
  set first_late [lindex $by_late 0]
  set last_late [lindex $by_late end]
  set first_early [lindex $by_early 0]
  set last_early [lindex $by_early end]
  set skew_late [expr {[lindex $last_late 1] - [lindex $first_late 1]}]
  set skew_early [expr {[lindex $last_early 2] - [lindex $first_early 2]}]
  set skew [expr {max($skew_late, $skew_early)}]
  set insertion [lindex $last_late 1]

  lappend lines [format "%-38s %10s %10s %8s" "$clock_name, [llength $arrivals] sinks" "measured" "limit" "result"]
  lappend lines [format "%-38s %10.3f %10.3f %8s" "insertion delay, late (ns)" $insertion $insertion_limit \
    [expr {$insertion > $insertion_limit ? "FAIL" : "pass"}]]
  lappend lines [format "%-38s %10.3f %10.3f %8s" "skew, late arrivals (ns)" $skew_late $skew_limit \
    [expr {$skew_late > $skew_limit ? "FAIL" : "pass"}]]
  lappend lines [format "%-38s %10.3f %10.3f %8s" "skew, early arrivals (ns)" $skew_early $skew_limit \
    [expr {$skew_early > $skew_limit ? "FAIL" : "pass"}]]
  lappend lines [format "%-38s %10d %10d %8s" "SRAM clock pins" $macro_sinks $macro_clock_pins \
    [expr {$macro_sinks != $macro_clock_pins ? "FAIL" : "pass"}]]
  lappend lines [format "%-38s %10d %10d %8s" "register clock pins without a clock" [llength $unclocked] 0 \
    [expr {[llength $unclocked] > 0 ? "FAIL" : "pass"}]]
  lappend lines ""
  lappend lines "sinks: $register_sinks register and latch clock pins, $macro_sinks SRAM clock pins"
  lappend lines "tree: [llength $clock_nets] nets, [llength $clock_pins] pins"
  lappend lines [format "late:  earliest %.3f ns at %s, latest %.3f ns at %s" \
    [lindex $first_late 1] [lindex $first_late 0] [lindex $last_late 1] [lindex $last_late 0]]
  lappend lines [format "early: earliest %.3f ns at %s, latest %.3f ns at %s" \
    [lindex $first_early 2] [lindex $first_early 0] [lindex $last_early 2] [lindex $last_early 0]]
  foreach pin [lrange [lsort -real -index 1 -decreasing [lsearch -all -inline -glob $arrivals *u_macro*]] 0 0] {
    lappend lines [format "latest SRAM clock pin: %.3f ns at %s" [lindex $pin 1] [lindex $pin 0]]
  }
  if {[llength $other_loads] > 0} {
    lappend lines "loads on the clock network that are not clock pins: [llength $other_loads], first [lindex $other_loads 0]"
  }

  if {$insertion > $insertion_limit} {
    lappend failures "insertion delay [format %.3f $insertion] ns over $insertion_limit ns"
  }
  if {$skew > $skew_limit} {
    lappend failures "skew [format %.3f $skew] ns over $skew_limit ns"
  }
  if {$macro_sinks != $macro_clock_pins} {
    lappend failures "$macro_sinks SRAM clock pins on $clock_name, not $macro_clock_pins"
  }
  foreach pin $unclocked {
    lappend failures "register clock pin $pin has no clock"
  }

  # clock slew
  # A limit comes from set_max_transition -clock_path in the constraints, or
  # from CLOCK_SLEW_LIMIT_NS, which applies to every clock.
  set slew_limits [dict create]
  set sdc [open $::env(CLOCK_SDC)]
  set sdc_text [read $sdc]
  close $sdc
  foreach line [split [string map {"\\\n" " "} $sdc_text] \n] {
    set line [string trim $line]
    if {![regexp {^set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} {
      continue
    }
    if {![regexp {^set_max_transition\s+([0-9.]+)\s+(?:-clock_path\s+)?(?:-rise\s+|-fall\s+)?(?:-clock_path\s+)?\[(get_clocks|all_clocks)\s*\{?([^\]\}]*)\}?\]\s*$} \
          $line -> value command names]} {
      lappend lines "ERROR: unread clock slew limit: $line"
      finish 2
    }
    set targets $names
    if {$command eq "all_clocks"} {
      set targets [lmap clock [all_clocks] {get_full_name $clock}]
    }
    foreach target $targets {
      if {![dict exists $slew_limits $target] || [dict get $slew_limits $target] > $value} {
        dict set slew_limits $target $value
      }
    }
  }
  if {[info exists ::env(CLOCK_SLEW_LIMIT_NS)] && $::env(CLOCK_SLEW_LIMIT_NS) ne ""} {
    foreach clock [all_clocks] {
      dict set slew_limits [get_full_name $clock] $::env(CLOCK_SLEW_LIMIT_NS)
    }
  }
  lappend lines ""
  if {[dict size $slew_limits] == 0} {
    lappend lines "clock slew: the constraints set no clock path transition limit, so no slew is judged"
  }
  dict for {target limit} $slew_limits {
    set port [get_property [get_clocks $target] sources]
    lassign [clock_network [get_full_name $port]] nets pins sinks
    set over {}
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        lappend lines "ERROR: no slew at [get_full_name $pin]"
        finish 2
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        lappend over [format "%s %.3f ns" [get_full_name $pin] $slew]
      }
    }
    lappend lines [format "clock slew of %s: %d pins, worst %.3f ns at %s, limit %s ns, %d over" \
      $target [llength $pins] $worst $worst_pin $limit [llength $over]]
    foreach entry $over {
      lappend failures "clock slew over $limit ns at $entry"
    }
  }

  lappend lines ""
  if {[llength $failures] > 0} {
    foreach failure $failures {
      lappend lines "  $failure"
    }
    lappend lines "FAILED: [llength $failures] violations"
    finish 1
  }
  lappend lines "PASSED"
  finish 0

} message]} {
  lappend lines "ERROR: the clock report stopped: $message"
  finish 2
}
