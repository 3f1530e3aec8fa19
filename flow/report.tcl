# clock sinks
# Register and macro clock pins of a clock. Clock gates drive a clock of
# their own, so they are not sinks.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# late rising-edge arrival at each sink, in ns
proc sink_latencies {clock scene} {
  set latencies {}
  foreach pin [clock_sinks $clock] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
      dict set latencies [get_full_name $pin] $late
    }
  }
  return $latencies
}

proc clock_summary {clock scene} {
  set latencies [sink_latencies $clock $scene]
  if {[dict size $latencies] == 0} {
    return [format "%-9s %-5s no propagated arrivals" $clock $scene]
  }
  set values [dict values $latencies]
  set sum [tcl::mathop::+ {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set macro_low 1e9
  set macro_high -1e9
  dict for {pin value} $latencies {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      set macro_low [expr {min($macro_low, $value)}]
      set macro_high [expr {max($macro_high, $value)}]
    }
  }
  set text [format "%-9s %-5s %5d sinks  insertion %6.3f ns  mean %6.3f  earliest %6.3f  skew %6.3f ns" \
    $clock $scene [dict size $latencies] $high [expr {$sum / [llength $values]}] $low [expr {$high - $low}]]
  if {$macro_high > 0} {
    append text [format "  (macro pins %.3f to %.3f)" $macro_low $macro_high]
  }
  return $text
}

proc slack_summary {group scene side} {
  set failing [find_timing_paths -path_group [list $group] -scenes $scene -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group [list $group] -scenes $scene -path_delay $side -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  return [format "%-5s %-5s %-10s WNS %7.3f ns  TNS %9.3f ns  %5d failing endpoints" \
    $check $scene $group $wns $tns [llength $failing]]
}

# timing report of a stage
# Setup and hold per clock and corner, clock arrivals after the tree, design
# rule counts and the worst paths.
proc write_timing_report {path title} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set lines [list $title ""]
  foreach scene $scenes {
    foreach side {max min} {
      foreach group {clk_core hclk {path delay}} {
        lappend lines [slack_summary $group $scene $side]
      }
    }
  }
  lappend lines ""
  foreach clock {clk_core hclk} {
    if {[get_property [get_clocks $clock] is_propagated]} {
      foreach scene $scenes {
        lappend lines [clock_summary $clock $scene]
      }
    }
  }
  lappend lines [format "design rules: %d slew, %d capacitance and %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  lappend lines ""
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  foreach scene $scenes {
    foreach clock {clk_core hclk} {
      report_checks -path_delay max -path_group $clock -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 >> $path
    }
    report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $path
  }
}

# worst slack over every corner and mode, in ns
proc worst_slack {side} {
  set worst 1e9
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -scenes [$scene name] -path_delay $side -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# ports whose net meets anything but exactly one buffer
# Clock ports and ports driven by a tie cell are left out. Antenna diodes
# are not counted.
# a cell whose outputs drive nothing, as antenna repair places in place of
# diodes
proc open_output {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  expr {$outputs > 0}
}

proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set cells {}
    set tied 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL" || [open_output [$iterm getInst]]} {
        continue
      }
      set inputs 0
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 0} {
        set tied 1
      }
      lappend cells $master
    }
    if {$tied || [llength $cells] == 0} {
      continue
    }
    set cell [sta::find_liberty_cell [[lindex $cells 0] getName]]
    if {[llength $cells] != 1 || $cell eq "NULL" || ![$cell is_buffer]} {
      lappend bare [$bterm getName]
    }
  }
  return $bare
}

# shift mode
# Both clocks come from one tester source in shift, so paths between them
# keep their hold checks there, while the functional constraints cut them.
# The shift mode gets a scene for each corner, so that every report and
# repair after the tree covers both modes. Commands stay in the functional
# mode.
proc read_shift_mode {} {
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
}

# scan_en and test_mode trees
# Both modes hold these ports by case analysis, which hides their trees'
# slew from the counts and from repair, while sign-off judges it. The case
# is lifted for both.
proc lift_test_ports {} {
  foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
}

proc hold_test_ports {} {
  set_mode shift
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  set_mode func
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
