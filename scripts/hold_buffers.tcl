# hold buffers of a layout, chain by chain, by the unit that drives each chain
# and the units that read it
#
# HOLD_ODB     layout database
# HOLD_REPORT  summary by class (units at each end)
# Without HOLD_LIBS the script counts chains only. With them it also times
# each chain at one corner and mode and writes HOLD_CHAINS, a table with the
# worst slack of the paths through the chain's ends, the chain's own delay on
# that path, and so the slack that the path would keep without the chain
# (less the chain's delay; the driver's load and the wire are taken as they
# are), with the launch and capture clock arrivals of that path and the
# clock pins where the two trees part.
# HOLD_LIBS    Liberty files of the corner
# HOLD_SPEF    parasitics of the corner, or "placement" for the placement
#              estimate (the layout's own RC settings, HOLD_RC_TCL)
# HOLD_SDC     constraint files, read in order
# HOLD_DELAY   min (hold, default) or max (setup through the chain)
# HOLD_CHAINS  the chain table (tab-separated)
# HOLD_ENDS    optional: a file of pins, one a line (the readers of chains
#              taken out); HOLD_ENDS_TABLE then gets each pin's worst slack
#              and the design's worst slack (the row "design")
set odb $::env(HOLD_ODB)
set report_file $::env(HOLD_REPORT)
set timed [expr {[info exists ::env(HOLD_LIBS)] && $::env(HOLD_LIBS) ne ""}]
if {$timed} {
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
}
read_db $odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] .. flow hold_chains.tcl]

if {$timed} {
  set delay [expr {[info exists ::env(HOLD_DELAY)] ? $::env(HOLD_DELAY) : "min"}]
  if {$::env(HOLD_SPEF) eq "placement"} {
    source $::env(HOLD_RC_TCL)
  } else {
    # sign-off's parasitics name their divider; the layout's own use /
    set divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
    set dividers [expr {[info commands sta::set_path_divider] ne "" && $divider ne "/"}]
    if {$dividers} {
      sta::set_path_divider $divider
    }
    read_spef $::env(HOLD_SPEF)
    if {$dividers} {
      sta::set_path_divider /
    }
    # every routed net must have its parasitics
    set routed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
      }
    }
    set extracted [exec grep -c {^\*D_NET} $::env(HOLD_SPEF)]
    if {$extracted < $routed} {
      error "$::env(HOLD_SPEF) holds $extracted nets of the layout's $routed routed nets"
    }
  }
  set ::clock_tree_built 1
  foreach file $::env(HOLD_SDC) {
    read_sdc $file
  }
  if {$::env(HOLD_SPEF) eq "placement"} {
    estimate_parasitics -placement
  }
}

# clock pins of the launch and capture clock paths of a full report, each as
# a list of {pin arrival}; the launch list ends at the start register's clock
# pin, the capture list at the end register's
proc clock_paths {text} {
  set launch {}
  set capture {}
  set side launch
  set done_launch 0
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set side capture
      continue
    }
    if {![regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> time pin]} {
      continue
    }
    if {$side eq "launch"} {
      if {$done_launch} continue
      lappend launch [list $pin $time]
      if {[regexp {/(CLK|GATE|clk0|clk1)$} $pin]} { set done_launch 1 }
    } else {
      lappend capture [list $pin $time]
      if {[regexp {/(CLK|GATE|clk0|clk1)$} $pin]} break
    }
  }
  return [list $launch $capture]
}

# instances of a clock path, joined by >
proc path_cells {side} {
  set names {}
  foreach point $side {
    set name [lindex $point 0]
    if {[string first / $name] > 0} { lappend names [file dirname $name] }
  }
  return [join $names >]
}

set chains [hold_chains]
set counts [dict create]
set buffers 0
foreach chain $chains {
  set length [llength [dict get $chain buffers]]
  incr buffers $length
  set driver [dict get $chain driver]
  set from [expr {[string first / $driver] > 0 ? [unit_of [file dirname $driver]] : "port"}]
  set to_units [lsort -unique [lmap reader [dict get $chain readers] { unit_of [$reader getName] }]]
  dict set chain from_unit $from
  dict set chain to_units [join $to_units ,]
  lappend rows $chain
  dict incr counts "$from -> [join $to_units ,]" $length
}

set channel [open $report_file w]
puts $channel "hold buffers $buffers in [llength $chains] chains"
foreach key [lsort [dict keys $counts]] {
  puts $channel "[dict get $counts $key]\t$key"
}
close $channel
puts "hold buffers $buffers in [llength $chains] chains"
if {!$timed} {
  foreach chain $rows {
    puts "chain\t[llength [dict get $chain buffers]]\t[dict get $chain driver]\t[join [lmap reader [dict get $chain readers] { $reader getName }] ,]"
  }
  return
}

# each chain timed through its ends; the end that keeps the least slack
# without the chain (hold), or the least slack (setup), stands for it
set channel [open $::env(HOLD_CHAINS) w]
puts $channel [join {head tail length driver readers from_unit to_units port start end launch_clock capture_clock \
  slack chain_delay slack_without launch_arrival capture_arrival common_pin launch_branch capture_branch \
  launch_cells capture_cells} \t]
set no_path 0
foreach chain $rows {
  set head [dict get $chain head]
  set fields [list $head [join [dict get $chain tails] ,] [llength [dict get $chain buffers]] [dict get $chain driver] \
    [join [lmap reader [dict get $chain readers] { string map {\\ {}} [$reader getName] }] ,] \
    [dict get $chain from_unit] [dict get $chain to_units] [dict get $chain port]]
  set best ""
  foreach tail [dict get $chain tails] {
    set timing [chain_end_timing $head $tail "" $delay]
    if {$timing eq ""} continue
    lassign $timing slack chain_delay start end launch_clock capture_clock
    # the chain adds to the arrival, so a hold path keeps less without it
    # and a setup path more
    set without [expr {$delay eq "min" ? $slack - $chain_delay : $slack + $chain_delay}]
    set key [expr {$delay eq "min" ? $without : $slack}]
    if {$best eq "" || $key < [lindex $best 0]} {
      set best [list $key $tail $slack $chain_delay $without $start $end $launch_clock $capture_clock]
    }
  }
  if {$best eq ""} {
    incr no_path
    puts $channel [join [list {*}$fields {} {} {} {} no_path] \t]
    continue
  }
  lassign $best key tail slack chain_delay without start end launch_clock capture_clock
  lappend fields $start $end $launch_clock $capture_clock [format %.4f $slack] [format %.4f $chain_delay] [format %.4f $without]
  if {$delay eq "max"} {
    puts $channel [join $fields \t]
    continue
  }
  sta::redirect_string_begin
  report_checks -path_delay $delay -through [get_pins $tail] -to [pin_or_port $end] -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  lassign [clock_paths $text] launch capture
  # the pins where the two clock paths part
  set common ""
  set launch_branch ""
  set capture_branch ""
  foreach a $launch b $capture {
    if {[lindex $a 0] eq [lindex $b 0] && [lindex $a 0] ne ""} {
      set common [lindex $a 0]
    } else {
      set launch_branch [lindex $a 0]
      set capture_branch [lindex $b 0]
      break
    }
  }
  lappend fields [lindex $launch end 1] [lindex $capture end 1] $common $launch_branch $capture_branch \
    [path_cells $launch] [path_cells $capture]
  puts $channel [join $fields \t]
}
close $channel
puts "chains timed: [expr {[llength $chains] - $no_path}] of [llength $chains], $no_path on no constrained path in this mode"

# pins timed one by one, and the design as a whole
if {[info exists ::env(HOLD_ENDS)] && $::env(HOLD_ENDS) ne ""} {
  set pins [read_names $::env(HOLD_ENDS)]
  set channel [open $::env(HOLD_ENDS_TABLE) w]
  puts $channel "pin\tslack"
  foreach pin $pins {
    # a reader that is no endpoint is timed through
    set paths [find_timing_paths -path_delay $delay -to [pin_or_port $pin] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      set paths [find_timing_paths -path_delay $delay -through [pin_or_port $pin] -group_path_count 1 -endpoint_path_count 1]
    }
    set least ""
    foreach path $paths {
      if {$least eq "" || [$path slack] < $least} {
        set least [$path slack]
      }
    }
    puts $channel "$pin\t[expr {$least eq "" ? "no_path" : [format %.4f [expr {$least * 1e9}]]}]"
  }
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  puts $channel "design\t[expr {$worst eq "" ? "no_path" : [format %.4f [expr {$worst * 1e9}]]}]"
  close $channel
  puts "pins timed: [llength $pins]"
}

# endpoints that miss hold on these parasitics, for the trim's delay cells
if {[info exists ::env(HOLD_MISSES)] && $::env(HOLD_MISSES) ne "" && $delay eq "min"} {
  set channel [open $::env(HOLD_MISSES) w]
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    puts $channel "[get_full_name [$path pin]]\t[format %.4f [expr {[$path slack] * 1e9}]]"
    incr count
  }
  close $channel
  puts "endpoints under 0 ns of hold: $count"
}
