# hold buffers of a layout by the unit that drives their chain and the unit
# that reads it
set odb $::env(HOLD_ODB)
set report_file $::env(HOLD_REPORT)
read_db $odb
set block [ord::get_db_block]

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] > 1} {
    regsub {\[[0-9]+\]} [lindex $parts 0] {[*]} unit
    return $unit
  }
  return top
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc signal_pin {inst io} {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {$io eq "output" && [$term isOutputSignal]} { return $term }
    if {$io eq "input" && [$term isInputSignal]} { return $term }
  }
  return ""
}

set counts [dict create]
set chains 0
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr buffers

  # the head of a chain has a driver that is no hold buffer
  set input [signal_pin $inst input]
  set net [$input getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver ne "" && [is_hold $driver]} continue
  set from [expr {$driver eq "" ? "port" : [unit_of [$driver getName]]}]
  set from_name [expr {$driver eq "" ? [[lindex [$net getBTerms] 0] getName] : [$driver getName]}]

  # walk the chain to its readers
  set length 0
  set current $inst
  set readers {}
  while {1} {
    incr length
    set output [signal_pin $current output]
    set next ""
    set readers {}
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal]} {
        if {[is_hold [$term getInst]]} {
          set next [$term getInst]
        } else {
          lappend readers [$term getInst]
        }
      }
    }
    if {$next eq "" || [llength $readers]} break
    set current $next
  }
  incr chains
  set to_units [lsort -unique [lmap reader $readers { unit_of [$reader getName] }]]
  set key "$from -> [join $to_units ,]"
  dict incr counts $key $length
  puts "chain\t$length\t$from_name\t[join [lmap reader $readers { $reader getName }] ,]"
}

set channel [open $report_file w]
puts $channel "hold buffers $buffers in $chains chains"
foreach key [lsort [dict keys $counts]] {
  puts $channel "[dict get $counts $key]\t$key"
}
close $channel
puts "hold buffers $buffers in $chains chains"
