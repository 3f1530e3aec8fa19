# failing setup endpoints of one corner by unit and start, with clock arrivals,
# depth and hold buffers, for the speed grade's analysis
set libs $::env(CLASS_LIBS)
set odb $::env(CLASS_ODB)
set spef $::env(CLASS_SPEF)
set sdc_files $::env(CLASS_SDC)
set report_file $::env(CLASS_REPORT)
set slack_limit [expr {[info exists ::env(CLASS_SLACK_NS)] ? $::env(CLASS_SLACK_NS) : 0.0}]
set path_delay [expr {[info exists ::env(CLASS_PATH_DELAY)] ? $::env(CLASS_PATH_DELAY) : "max"}]

foreach lib $libs {
  read_liberty $lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}

source [file join [file dirname [info script]] units.tcl]

proc place_of {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return {}
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# every endpoint below the limit, one path each
set rows {}
set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit]
set channel [open $report_file w]
puts $channel [join {slack end start end_unit start_unit start_register end_register launch_clock capture_clock cells hold_buffers distance} \t]
foreach end $ends {
  set path [$end path]
  set end_pin [$path pin]
  set start_pin [[$path start_path] pin]

  # data part of the path, from the start pin on
  set cells 0
  set hold_buffers 0
  foreach pin [$path pins] {
    if {$pin eq $start_pin} {
      break
    }
    if {[sta::pin_direction $pin] eq "output"} {
      incr cells
      if {[string match hold* [get_full_name [$pin instance]]]} {
        incr hold_buffers
      }
    }
  }

  set distance ""
  set from [place_of $start_pin]
  set to [place_of $end_pin]
  if {$from ne {} && $to ne {}} {
    set distance [format %.0f [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
  }
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set target_period ""
  if {[$end target_clk] ne "NULL"} {
    set target_period [get_property [$end target_clk] period]
  }
  lappend rows [list [format %.4f [expr {[$end slack] * 1e9}]] $end_name $start_name $target_period $cells $hold_buffers $distance $start_pin $end_pin]
}

# launch and capture clock arrivals, from the clock pins of each full report
# (a report searches again and frees the path ends above, so it comes after them)
foreach row $rows {
  lassign $row slack end_name start_name target_period cells hold_buffers distance start_pin end_pin
  set launch_clock ""
  set capture_clock ""
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -through $start_pin -to $end_pin -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  set clock_times {}
  foreach line [split $text \n] {
    if {[regexp {([-0-9.]+)\s+[\^v]\s+(\S+)/(CLK|GATE|clk0|clk1)\s} $line -> time pin_name]} {
      lappend clock_times $time
    }
  }
  if {[llength $clock_times] >= 1} {
    set launch_clock [lindex $clock_times 0]
  }
  if {[llength $clock_times] >= 2 && $target_period ne ""} {
    set edge [expr {$path_delay eq "max" ? $target_period : 0.0}]
    set capture_clock [format %.4f [expr {[lindex $clock_times 1] - $edge}]]
  }
  puts $channel [join [list $slack $end_name $start_name [unit_of $end_name] [unit_of $start_name] \
    [register_of $start_name] [register_of $end_name] $launch_clock $capture_clock $cells $hold_buffers $distance] \t]
}
close $channel
puts "[llength $rows] endpoints below $slack_limit ns written to $report_file"
