# hold buffers, chain by chain
# The repair names its hold buffers hold*. A chain starts at a hold buffer
# whose driver is none, and takes in every hold buffer below it (a tree where
# one fans out to several); its ends are the hold buffers that drive anything
# else.

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc signal_pin {inst io} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    if {$io eq "output" && [$term isOutputSignal]} { return $term }
    if {$io eq "input" && [$term isInputSignal]} { return $term }
  }
  return ""
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# each chain as a dict: head (input pin name), driver (output pin name, or
# the port), buffers (instances), tails (output pin names), readers
# (instances), port (1 where a port drives or reads the chain)
proc hold_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold $inst]} continue
    set input [signal_pin $inst input]
    set net [$input getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver ne "" && [is_hold [$driver getInst]]} continue
    set port [expr {$driver eq ""}]
    set driver_name [expr {$port ? [[lindex [$net getBTerms] 0] getName] : [pin_name $driver]}]

    set buffers {}
    set tails {}
    set readers {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend buffers $current
      set output [signal_pin $current output]
      set own 0
      foreach term [[$output getNet] getITerms] {
        if {![$term isInputSignal]} continue
        if {[is_hold [$term getInst]]} {
          lappend queue [$term getInst]
        } else {
          lappend readers [$term getInst]
          incr own
        }
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        set port 1
        incr own
      }
      if {$own > 0} {
        lappend tails [pin_name $output]
      }
    }
    lappend chains [dict create head [pin_name $input] driver $driver_name buffers $buffers \
      tails $tails readers $readers port $port]
  }
  return $chains
}

# the names in a file, one a line, blank lines left out
proc read_names {path} {
  set names {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $channel
  return $names
}

# a pin or port by its full name, brackets taken as part of the name
proc pin_or_port {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_pins -quiet $pattern]
  if {$found eq ""} {
    set found [get_ports -quiet $pattern]
  }
  if {$found eq ""} {
    error "no pin or port $name"
  }
  return $found
}

# the worst hold slack, in ns, of the paths through one end of a chain in a
# scene, with the chain's delay from its head to that end on the same path;
# empty where no constrained path passes. Without a scene, the worst over
# all; with delay max, setup.
proc chain_end_timing {head tail {scene ""} {delay min}} {
  set scene_args [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set ends [find_timing_paths -path_delay $delay -through [get_pins $tail] {*}$scene_args \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  # one path a group: the least slack stands for the end
  set end [lindex $ends 0]
  foreach other [lrange $ends 1 end] {
    if {[$other slack] < [$end slack]} {
      set end $other
    }
  }
  set head_arrival ""
  set tail_arrival ""
  foreach point [get_property $end points] {
    set name [string map {\\ {}} [get_full_name [get_property $point pin]]]
    if {$name eq $head} { set head_arrival [get_property $point arrival] }
    if {$name eq $tail} { set tail_arrival [get_property $point arrival] }
  }
  if {$head_arrival eq "" || $tail_arrival eq ""} {
    error "path through $tail in $scene does not pass the chain's head $head"
  }
  # names only: the next search frees this path
  set path [$end path]
  set launch [sta::get_property $end startpoint_clock]
  set launch [expr {$launch ni {NULL {}} ? [get_name $launch] : ""}]
  set capture [expr {[$end target_clk] ne "NULL" ? [get_name [$end target_clk]] : ""}]
  return [list [expr {[$end slack] * 1e9}] [expr {$tail_arrival - $head_arrival}] \
    [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]] $launch $capture]
}

# hold repair at a margin: the router's hook may say how; by default
# OpenROAD's repair, which repairs the ends under the margin up to it
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}
if {[info commands repair_hold] eq ""} {
  proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin
  }
}
