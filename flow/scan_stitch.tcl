set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

# clock port of a net
# The net is followed back through clock gates, buffers and inverters.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc repeater_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s)_[0-9]+$} $name]} {
    return buffer
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $name]} {
    return inverter
  }
  return ""
}

# loads of a net, through buffers and inverters, with their inversion
proc loads_through {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

proc repeaters_under {net} {
  set repeaters {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater_kind $inst] ne ""} {
      lappend repeaters $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend repeaters {*}[repeaters_under [$output getNet]]
        }
      }
    }
  }
  return $repeaters
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
set scan_flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__se?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk_core hclk}} {
    error "scan flop [$inst getName] is clocked from '$clock', not from clk_core or hclk"
  }
  dict set domain_of $inst $clock
  lappend scan_flops $inst
}

# synchronizer pairs
# Each first stage (sync_2ff meta, reset_sync stage[0]) is followed on its
# chain by the flop that its Q feeds, so that no chain ends on it and the
# stage feeds nothing outside its synchronizer.
set second_stage [dict create]
set follows [dict create]
foreach inst $scan_flops {
  if {![regexp {_sync\.meta\$|_reset\.stage\\?\[0\\?\]\$} [$inst getName]]} {
    continue
  }
  set next ""
  foreach load [loads_through [output_net $inst Q]] {
    lassign $load iterm inverted
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [$iterm getInst]] && !$inverted} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "first synchronizer stage [$inst getName] feeds no second stage"
  }
  dict set second_stage $inst $next
  dict set follows $next $inst
}
puts "scan stitch: [dict size $second_stage] synchronizer first stages kept ahead of their second stage"

# scan pin centre
set scan_x 0.0
set scan_y 0.0
set scan_pins 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    set box [$bterm getBBox]
    set scan_x [expr {$scan_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set scan_y [expr {$scan_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr scan_pins
  }
}
set scan_x [expr {$scan_x / $scan_pins}]
set scan_y [expr {$scan_y / $scan_pins}]

# units
# A synchronizer pair shifts as one unit, first stage ahead, so that no
# chain ends on a first stage.
set units {}
foreach inst $scan_flops {
  if {[dict exists $follows $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  lassign [centre $inst] x y
  set radius [expr {hypot($x - $scan_x, $y - $scan_y)}]
  set angle [expr {atan2($y - $scan_y, $x - $scan_x)}]
  set pin_reach [expr {abs($x - $scan_x) + abs($y - $scan_y)}]
  set gated 0
  foreach iterm [[[[lindex $members end] findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__s?dlclkp_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  lappend units [list $radius $angle [dict get $domain_of $inst] $members $pin_reach $gated]
}

# chain ends
# Every chain starts and ends at the clk_core units nearest the scan pins,
# taken from west to east in pairs, so that its port wires stay short.
set core_units [lsearch -all -inline -exact -index 2 $units clk_core]
set ends [lrange [lsort -real -index 4 $core_units] 0 [expr {2 * $chain_count - 1}]]
set ends [lsort -real -decreasing -index 1 $ends]
set rest [lsort -real -decreasing -index 1 [lmap unit $units {
  if {$unit in $ends} { continue } else { set unit }
}]]

# serpentine in bands of radius about the scan pins, turning at each band
proc serpentine {units band outward} {
  set bands [dict create]
  foreach unit $units {
    dict lappend bands [expr {int([lindex $unit 0] / $band)}] $unit
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set sequence {}
  set turn 0
  foreach key $keys {
    set members [lsort -real -decreasing -index 1 [dict get $bands $key]]
    if {$turn} {
      set members [lreverse $members]
    }
    lappend sequence {*}$members
    set turn [expr {!$turn}]
  }
  return $sequence
}

set band [expr {20.0 * $dbu}]

proc unit_flops {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 3]]
  }
  return $count
}

# hclk groups
# The hclk units are cut by angle into as few groups as fit in a chain, and
# each group goes whole to the chain whose sector holds its middle, so that
# few chains change domain.
set flop_count [llength $scan_flops]
set chain_length [expr {double($flop_count) / $chain_count}]
set bus_units [lsearch -all -inline -exact -index 2 $rest hclk]
set core_rest [lsearch -all -inline -exact -index 2 $rest clk_core]
set group_count [expr {int(ceil([unit_flops $bus_units] / ($chain_length - 4)))}]
if {$group_count > $chain_count} {
  error "[unit_flops $bus_units] hclk flops need $group_count chains of $chain_count"
}
set groups [dict create]
set start 0
set sector_size [expr {double([llength $rest]) / $chain_count}]
for {set group 0} {$group < $group_count} {incr group} {
  set end [expr {round(($group + 1) * double([llength $bus_units]) / $group_count) - 1}]
  set members [lrange $bus_units $start $end]
  set middle [lindex $members [expr {[llength $members] / 2}]]
  set chain [expr {min($chain_count - 1, int([lsearch -exact $rest $middle] / $sector_size))}]
  while {[dict exists $groups $chain]} {
    set chain [expr {($chain + 1) % $chain_count}]
  }
  dict set groups $chain [serpentine $members $band 0]
  set start [expr {$end + 1}]
}

# gated launchers
# The tree builder gives the inverted clock pin of a latch a leaf buffer of
# its own, which added two levels to the tap tree above it and, through
# balancing, to every clk_core branch (insertion 3.74 against 3.30 ns at the
# clock stage). So each chain enters its hclk group from a gated clk_core
# flop, whose leaves the clock stage builds itself, and its latch joins them.
# The gated flop nearest the group's first unit is taken.
set launchers [dict create]
dict for {chain group} $groups {
  lassign [lindex $group 0] radius angle
  set first_x [expr {$scan_x + $radius * cos($angle)}]
  set first_y [expr {$scan_y + $radius * sin($angle)}]
  set best ""
  foreach unit $core_rest {
    lassign $unit radius angle domain members reach gated
    set distance [expr {abs($scan_x + $radius * cos($angle) - $first_x) + abs($scan_y + $radius * sin($angle) - $first_y)}]
    set cost [expr {$distance + ($gated ? 0 : 1e12)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $unit]
    }
  }
  dict set launchers $chain [lindex $best 1]
  set core_rest [lsearch -all -inline -exact -not $core_rest [lindex $best 1]]
}

# chains
# The clk_core units are cut by angle into one sector a chain, so that each
# chain has its share of the flops. A chain runs out through the west half
# of its sector, through its hclk group if it has one, and back through the
# east half, changing domain only there, each time through a lockup latch.
set chains {}
set taken 0
set goal 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [lindex $ends [expr {2 * $chain}]]
  set tail [lindex $ends [expr {2 * $chain + 1}]]
  set bus_part [expr {[dict exists $groups $chain] ? [dict get $groups $chain] : {}}]
  set launcher [expr {[dict exists $launchers $chain] ? [list [dict get $launchers $chain]] : {}}]
  set goal [expr {$goal + round(($chain + 1) * $chain_length) - round($chain * $chain_length) \
    - [unit_flops [concat [list $head $tail] $bus_part $launcher]]}]
  set core_part {}
  while {[llength $core_rest] > 0 && ($taken < $goal || $chain == $chain_count - 1)} {
    lappend core_part [lindex $core_rest 0]
    incr taken [llength [lindex $core_rest 0 3]]
    set core_rest [lrange $core_rest 1 end]
  }
  set half [expr {[llength $core_part] / 2}]
  set sequence [concat [list $head] \
    [serpentine [lrange $core_part 0 [expr {$half - 1}]] $band 1] $launcher $bus_part \
    [serpentine [lrange $core_part $half end] $band 0] [list $tail]]
  set insts {}
  foreach unit $sequence {
    lappend insts {*}[lindex $unit 3]
  }
  if {[dict exists $second_stage [lindex $insts end]]} {
    error "chain $chain ends on the first synchronizer stage [[lindex $insts end] getName]"
  }
  lappend chains $insts
}
set stitched 0
foreach insts $chains {
  incr stitched [llength $insts]
}
if {$stitched != $flop_count} {
  error "ordered $stitched of $flop_count scan flops"
}

# stitching
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain order instance"
set lockups 0
set total_length 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_inst ""
  set previous_point [centre [lindex $chains $chain 0]]
  set length 0.0
  set chain_lockups 0
  set position 0
  foreach inst [lindex $chains $chain] {
    set point [centre $inst]
    if {$previous_inst ne "" && [dict get $domain_of $previous_inst] ne [dict get $domain_of $inst]} {
      # lockup latch, open while the launching clock is low, beside the
      # launching flop so that it shares that flop's clock leaf
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}$previous_point
      $latch setPlacementStatus PLACED
      puts "scan stitch: chain $chain passes from [dict get $domain_of $previous_inst] to [dict get $domain_of $inst] through $name"
      set previous_net $latch_net
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $previous_net
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
    set length [expr {$length + abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
    set previous_net [output_net $inst Q]
    set previous_inst $inst
    set previous_point $point
    incr position
  }

  # scan output
  # Synthesis drives scan_out from a tie cell through a buffer. The buffer
  # now takes the chain's end, and the tie cell goes once it drives nothing.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [repeater_kind [$driver getInst]] eq "buffer"} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    set tie_net $out_net
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}$previous_point
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $previous_net
  if {$tie_net ne "NULL" && $tie_net ne $out_net} {
    set loads 0
    set tie ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
      if {$tie ne ""} {
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  set length [expr {$length / $dbu}]
  set total_length [expr {$total_length + $length}]
  incr lockups $chain_lockups
  puts [format "scan stitch: chain %d, %d flops, %d lockup latches, %.0f um from flop to flop" \
    $chain [llength [lindex $chains $chain]] $chain_lockups $length]
}
close $chain_file
puts [format "scan stitch: %d flops on %d chains, %d lockup latches, %.0f um from flop to flop" \
  $flop_count $chain_count $lockups $total_length]

# every scan flop shifts and is enabled from scan_en
set enabled [dict create]
foreach load [loads_through [port_net scan_en]] {
  lassign $load iterm inverted
  if {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
    dict set enabled [$iterm getInst] 1
  }
}
set open 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL" || ![dict exists $enabled $inst]} {
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops without a shift input or scan_en"
}
