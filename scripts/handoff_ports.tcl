# worst slack of each port under zero port delays
# With the clocks at their ports and no uncertainty, an input's setup slack is
# the period less its setup arc, its hold slack the negative hold arc, and an
# output's slacks give its latest and earliest clock-to-output.
proc port_worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.6f $worst]
}

proc port_facts {} {
  set facts {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    lappend facts "arc $name setup [port_worst max -from $port]"
    lappend facts "arc $name hold [port_worst min -from $port]"
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    lappend facts "arc $name max [port_worst max -to $port]"
    lappend facts "arc $name min [port_worst min -to $port]"
  }
  return $facts
}

# facts are written at the end only, so that a session that stops leaves no result
proc write_facts {path facts} {
  set channel [open $path.part w]
  puts $channel [join $facts \n]
  close $channel
  file rename -force $path.part $path
}
