# branch heads, one line each: clock, instance, input pin and output pin
proc read_clock_heads {path} {
  set heads [dict create]
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 4} {
      dict lappend heads [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  return $heads
}

proc write_clock_heads {path heads} {
  set channel [open $path w]
  dict for {clock list} $heads {
    foreach head $list {
      puts $channel [list $clock {*}$head]
    }
  }
  close $channel
}

# sink pins below a net, through the buffers of the tree
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend sinks {*}[sinks_below [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# mean late latency at the slow corner below each head
proc branch_means {clock heads} {
  set block [ord::get_db_block]
  set latencies [sink_latencies $clock slow]
  set means [dict create]
  foreach head $heads {
    lassign $head name input output
    set values {}
    foreach pin [sinks_below [[[$block findInst $name] findITerm $output] getNet]] {
      if {[dict exists $latencies $pin]} {
        lappend values [dict get $latencies $pin]
      }
    }
    if {[llength $values] > 0} {
      dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

# delay cells that stand in a chain right ahead of a head, nearest first
proc delay_chain {name input} {
  set chain {}
  set net [[[[ord::get_db_block] findInst $name] findITerm $input] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay* [$driver getName]] || [llength [$net getITerms]] != 2} {
      return $chain
    }
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}

# the chain of at most three delay cells whose delays add up nearest to
# lack, longest cell first; none where no chain comes nearer than nothing
proc delay_cells_for {lack cells} {
  set best {}
  set best_error [expr {abs($lack)}]
  set names [dict keys $cells]
  set chains [list {}]
  for {set length 1} {$length <= 3} {incr length} {
    set longer {}
    foreach chain $chains {
      foreach name $names {
        if {[llength $chain] == $length - 1
            && ($chain eq "" || [lsearch $names [lindex $chain end]] <= [lsearch $names $name])} {
          lappend longer [concat $chain [list $name]]
        }
      }
    }
    foreach chain $longer {
      set total 0.0
      foreach name $chain {
        set total [expr {$total + [dict get $cells $name]}]
      }
      if {abs($lack - $total) < $best_error} {
        set best $chain
        set best_error [expr {abs($lack - $total)}]
      }
    }
    set chains $longer
  }
  return $best
}

# A delay cell goes out of its chain by hand: remove_buffers refuses one
# between a clock gate and a tap (RSZ-0097).
proc remove_delay_cell {inst} {
  set feed [[$inst findITerm A] getNet]
  set drive [[$inst findITerm X] getNet]
  set feed_held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $drive setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach iterm [$drive getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set load_held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $feed
      $load setDoNotTouch $load_held
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drive
  $feed setDoNotTouch $feed_held
}

# Heads of branches whose registers capture from the other clock in shift
# mode, where both clocks come from the tester's one source. The two trees
# share no cell, so the constraints' 5% OCV counts in full on both, and a
# capture branch padded to its own clock's latest arrival takes hold buffers
# on every path from the other clock (release 1.4: 256 snapshot bits into
# the hclk count copies, whose branch had two delay cells ahead of its gate).
proc crossing_head {name} {
  if {![info exists ::env(CLOCK_CROSSING_HEADS)]} {
    return 0
  }
  set name [string map {\\ {}} $name]
  foreach pattern $::env(CLOCK_CROSSING_HEADS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Heads are balanced against the latest one as it would be without the
# delay cells ahead of it. A head that comes early by more than the
# tolerance gets the chain of delay cells that comes nearest to the target,
# from cells (a cell and its delay at the slow corner, longest first). One
# that comes late loses cells of its chain, or has one swapped for a shorter
# one, as far as that brings it nearer. A target given from an earlier round
# is kept, so that the heads do not chase one another. Returns the target,
# the new cells and the nets whose pins changed.
proc balance_branches {clock heads tolerance cells {target ""} {floor ""}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set means [branch_means $clock $heads]
  set delays [dict create {*}$cells]
  set natural {}
  set latest ""
  foreach head $heads {
    lassign $head name input output
    if {![dict exists $means $name]} {
      continue
    }
    set mean [dict get $means $name]
    foreach cell [delay_chain $name $input] {
      set mean [expr {$mean - [dict get $delays [[[$block findInst $cell] getMaster] getName]]}]
    }
    if {$latest eq "" || $mean > [tcl::mathfunc::max {*}$natural]} {
      set latest $name
    }
    lappend natural $mean
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$natural]
    puts [format "balance %s: latest without delay cells %.3f ns below %s" $clock $target $latest]
    if {$floor ne "" && $floor > $target} {
      set target $floor
    }
  }
  puts [format "balance %s: branch means %.3f to %.3f ns, target %.3f ns" $clock \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
  set added {}
  set touched {}
  foreach head $heads {
    lassign $head name input output
    if {![dict exists $means $name]} {
      continue
    }
    set lack [expr {$target - [dict get $means $name]}]
    set chain [delay_chain $name $input]
    # A branch that captures from the other clock keeps its own arrival: it
    # loses the delay cells ahead of it and gets none.
    if {[crossing_head $name]} {
      set lack 0.0
      foreach cell $chain {
        set lack [expr {$lack - [dict get $delays [[[$block findInst $cell] getMaster] getName]]}]
      }
    }
    if {abs($lack) > $tolerance} {
      puts [format "balance %s: %s at %.3f ns, %+.3f ns to the target, %d delay cells ahead" $clock $name \
        [dict get $means $name] $lack [llength $chain]]
    }
    if {$lack < -$tolerance} {
      foreach cell $chain {
        set inst [$block findInst $cell]
        set delay [dict get $delays [[$inst getMaster] getName]]
        set feed [[[$inst findITerm A] getNet] getName]
        set drive [[[$inst findITerm X] getNet] getName]
        # the cell out, or a shorter one in its place, whichever comes nearest
        set best ""
        set best_lack $lack
        if {abs($lack + $delay) < abs($best_lack)} {
          set best remove
          set best_lack [expr {$lack + $delay}]
        }
        foreach {smaller smaller_delay} $cells {
          set change [expr {$delay - $smaller_delay}]
          if {$change > 0 && abs($lack + $change) < abs($best_lack)} {
            set best $smaller
            set best_lack [expr {$lack + $change}]
          }
        }
        if {$best eq ""} {
          continue
        }
        lappend touched $feed $drive
        if {$best eq "remove"} {
          remove_delay_cell $inst
        } else {
          unset_dont_touch [get_cells $cell]
          $inst swapMaster [[ord::get_db] findMaster $best]
          set_dont_touch [get_cells $cell]
        }
        set lack $best_lack
        if {$lack >= -$tolerance} {
          break
        }
      }
      continue
    }
    if {$lack <= $tolerance} {
      continue
    }
    set load [get_pins $name/$input]
    set location [lmap value [[$block findInst $name] getLocation] {expr {$value / double($dbu)}}]
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets -of_objects $load]
    foreach cell [delay_cells_for $lack $cells] {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
        -buffer_name clock_delay -net_name clock_trunk_delay]
      set load [get_pins [get_full_name $buffer]/A]
      lappend added [get_full_name $buffer]
    }
    set_dont_touch [get_cells $name]
  }
  return [list $target $added $touched]
}

# one line a head: its input arrival and the mean of its sinks at the slow
# corner, the delay cells ahead of it and the trunk buffers above it
proc write_branch_report {path heads} {
  set block [ord::get_db_block]
  set channel [open $path w]
  puts $channel [format "%-8s %-64s %8s %8s %6s  %s" clock head input mean delays above]
  dict for {clock list} $heads {
    set means [branch_means $clock $list]
    foreach head $list {
      lassign $head name input output
      if {![dict exists $means $name]} {
        continue
      }
      set pin [get_pins $name/$input]
      with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
      set arrival nan
      regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> arrival
      set above {}
      set net [[[$block findInst $name] findITerm $input] getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        if {![string match clock_delay* [$driver getName]]} {
          lappend above [$driver getName]
        }
        set feed [$driver findITerm A]
        if {$feed eq "NULL"} {
          set feed [$driver findITerm CLK]
        }
        set net [$feed getNet]
      }
      puts $channel [format "%-8s %-64s %8.3f %8.3f %6d  %s" $clock $name $arrival [dict get $means $name] \
        [llength [delay_chain $name $input]] [join $above " < "]]
    }
  }
  close $channel
}
