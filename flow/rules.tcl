set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]

# reserved met4 tracks
# Every fourth met4 track from the first one at the west edge is kept free
# for the chip's feedthroughs. Outside the macros each is a blockage one
# minimum width wide; inside, the macro's own met4 already fills it.
set reserved_blockages 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $met4} {
    incr reserved_blockages
  }
}
if {$reserved_blockages == 0} {
  set die [$block getDieArea]
  set half_width [expr {[$met4 getWidth] / 2}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set index 0
  foreach x [[$block findTrackGrid $met4] getGridX] {
    if {$index % 4 == 0} {
      set spans {}
      foreach box $macro_boxes {
        if {[$box xMin] < $x + $half_width && [$box xMax] > $x - $half_width} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
      set y [$die yMin]
      foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $y} {
          odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y [expr {$x + $half_width}] [lindex $span 0]
          incr reserved_blockages
        }
        set y [expr {max($y, [lindex $span 1])}]
      }
      if {$y < [$die yMax]} {
        odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y [expr {$x + $half_width}] [$die yMax]
        incr reserved_blockages
      }
    }
    incr index
  }
  puts "reserved met4 tracks: $reserved_blockages blockages"
}

# padding
# One free site on each side of every scan flop, 4-input mux and clock gate,
# and of conb_1 and and2_0, whose nitride poly cut breaks npc.2 beside some
# cells (decap_12, a21boi_0 and others, seen in the first DRC run).
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {__(se?df[a-z]+|s?dlclkp|mux4)_[0-9]+$|__conb_1$|__and2_0$} [$master getName]]} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1

# trunk pin access
# Met1 and met2 of a clock trunk may stand only inside the cell whose pin
# they reach. Left to itself the router often reaches a trunk pin by a met1
# hop to the met2 track beside the cell, or by a met2 jog to a met3 track in
# the next row, since its ways into pins are free of the layer range. Before
# detailed routing, each trunk pin without a wire therefore gets a stack of
# vias from li1 to met3 over the pin, on a met2 and a met3 track and clear of
# the supply rails, and the router joins the stacks on met3 and met4.
proc add_trunk_pin_access {net_names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set li1 [$tech findLayer li1]
  set vias [lmap name {L1M1_PR M1M2_PR M2M3_PR} {$tech findVia $name}]
  lassign [[$block findTrackGrid [$tech findLayer met2]] getGridX] column next_column
  lassign [[$block findTrackGrid [$tech findLayer met3]] getGridY] row next_row
  # the via1 pad's half height, the rail's half width and met1 spacing
  set rail_margin [expr {130 + 240 + 140}]
  # the via1 pad's half width, and the mcon's half width on li1
  set pad_margin 160
  set cut_margin 85
  set stacks 0
  set missed {}
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set transform [$inst getTransform]
      set others [lmap point $points {
        if {[lindex $point 0] eq $inst} { lrange $point 1 2 } else { continue }
      }]
      set best ""
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $li1} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          set x_low [expr {max([$rect xMin] + $cut_margin, [$box xMin] + $pad_margin)}]
          set x_high [expr {min([$rect xMax] - $cut_margin, [$box xMax] - $pad_margin)}]
          set y_low [expr {max([$rect yMin] + $cut_margin, [$box yMin] + $rail_margin)}]
          set y_high [expr {min([$rect yMax] - $cut_margin, [$box yMax] - $rail_margin)}]
          if {$x_low > $x_high || $y_low > $y_high} {
            continue
          }
          set x_middle [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set y_middle [expr {([$rect yMin] + [$rect yMax]) / 2}]
          foreach y [track_positions $row [expr {$next_row - $row}] $y_low $y_high] {
            foreach x [track_positions $column [expr {$next_column - $column}] $x_low $x_high] {
              # away from the cell's other stacks first, then near the
              # middle of the pin shape
              set clearance 2000
              foreach other $others {
                lassign $other other_x other_y
                set clearance [expr {min($clearance, abs($x - $other_x) + abs($y - $other_y))}]
              }
              set cost [expr {-10 * $clearance + abs($x - $x_middle) + abs($y - $y_middle)}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
              }
            }
          }
        }
      }
      if {$best eq ""} {
        lappend missed "[$inst getName]/[$mterm getName]"
      } else {
        lappend points [list $inst {*}[lrange $best 1 2]]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach point $points {
      lassign $point inst x y
      $encoder newPath $li1 ROUTED
      $encoder addPoint $x $y
      foreach via $vias {
        $encoder addTechVia $via
      }
      incr stacks
    }
    $encoder end
  }
  puts "trunk pin access: $stacks via stacks, [llength $missed] pins left to the router [lrange $missed 0 9]"
}

# positions of a track pattern from low to high, or else the one position
# there nearest a track
proc track_positions {origin step low high} {
  set first [expr {$origin + int(ceil(($low - $origin) / double($step))) * $step}]
  if {$first <= $high} {
    set positions {}
    for {set position $first} {$position <= $high} {incr position $step} {
      lappend positions $position
    }
    return $positions
  }
  if {$first - $high < $low - ($first - $step)} {
    return [list $high]
  }
  return [list $low]
}

# trunk shapes outside the footprint of every cell on their net, as boxes by
# net; a via counts whole where either of its layers is met1 or met2
proc trunk_access_faults {net_names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set access [list [$tech findLayer met1] [$tech findLayer met2]]
  set faults [dict create]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getBottomLayer] ni $access && [$via getTopLayer] ni $access} {
          continue
        }
      } elseif {[$shape getTechLayer] ni $access} {
        continue
      }
      set inside 0
      foreach box $boxes {
        if {[$shape xMin] >= [$box xMin] && [$shape yMin] >= [$box yMin]
            && [$shape xMax] <= [$box xMax] && [$shape yMax] <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        dict lappend faults $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $faults
}

proc fault_text {faults} {
  set shapes 0
  dict for {name boxes} $faults {
    incr shapes [llength $boxes]
  }
  return "$shapes shapes outside their cells on [dict size $faults] nets"
}

# clock trunk nets as product rule 1 names them: nets of a clock driven by
# its port, or by a clock buffer that drives other clock buffers
# with -gates, also the nets from a clock gate that feed buffers, as the
# rules report counts them
proc clock_trunk_nets {{option ""}} {
  set block [ord::get_db_block]
  set repeater {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s|inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
  set gate {__s?dlclkp_[0-9]+$}
  set queue {}
  foreach port {clk_core hclk} {
    lappend queue [list [[$block findBTerm $port] getNet] port]
  }
  set seen [dict create]
  set trunk {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue end] net kind
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set feeds_buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $repeater $master] && $pin eq "A"} {
        set feeds_buffers 1
        set load_kind buffer
      } elseif {[regexp $gate $master] && $pin eq "CLK"} {
        set load_kind gate
        # a net into a gate that drives buffers has a buffer below it, as
        # the rules report counts trunks
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          foreach gate_load [$gated getITerms] {
            if {[$gate_load isInputSignal] && [regexp $repeater [[[$gate_load getInst] getMaster] getName]]} {
              set feeds_buffers 1
            }
          }
        }
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $load_kind]
        }
      }
    }
    if {$kind eq "port" || ($kind eq "buffer" && $feeds_buffers)
        || ($option eq "-gates" && $kind eq "gate" && $feeds_buffers)} {
      lappend trunk [$net getName]
    }
  }
  return $trunk
}

# held nets
# The router moves wires of its neighbours and of clock trunks too, so
# trunk nets that are already right are held while others are routed: each
# becomes a special net whose shapes stand as fixed special wires, and its
# own wire is kept aside and put back afterwards.
proc hold_nets {net_names} {
  set block [ord::get_db_block]
  set held [dict create]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    dict set held $name $wire
  }
  puts "held nets: [dict size $held]"
  return $held
}

proc release_nets {held} {
  set block [ord::get_db_block]
  dict for {name wire} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  puts "released nets: [dict size $held]"
}

# trunk fences
# Thin met1 and met2 obstructions on the edges of every cell on a clock
# trunk, so that no met1 or met2 wire can cross out of it: a trunk net must
# rise to met3 inside the cell whose pin it reaches, even to a neighbour on
# the same net. The met1 fences stop short of the supply rails. They stand
# only while the router works.
proc add_trunk_fences {net_names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set met1 [$tech findLayer met1]
  set met2 [$tech findLayer met2]
  set half 5
  set rail_clearance 500
  set cells [dict create]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  set fences {}
  dict for {name inst} $cells {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    foreach y [list $y1 $y2] {
      lappend fences [odb::dbObstruction_create $block $met2 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
    }
    foreach layer [list $met1 $met2] {
      foreach x [list $x1 $x2] {
        lappend fences [odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y1 + $rail_clearance}] \
          [expr {$x + $half}] [expr {$y2 - $rail_clearance}]]
      }
    }
  }
  puts "trunk fences: [llength $fences] obstructions on [dict size $cells] cells"
  return $fences
}

proc remove_obstructions {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
