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
