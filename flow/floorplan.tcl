source [file join [file dirname [info script]] scan_swap.tcl]

# design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# area, with each flop counted as its scan twin
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_name} {
    lappend macros $inst
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 instances of $sram_name, found [llength $macros]"
}
puts [format "netlist: %d macros, %.0f um2 of macros, %.0f um2 of cells with scan" \
  [llength $macros] $macro_area $cell_area]

# a stand-in netlist sizes the core with the planned cell area instead
if {[info exists ::env(CELL_AREA_UM2)] && $::env(CELL_AREA_UM2) ne ""} {
  set cell_area $::env(CELL_AREA_UM2)
  puts [format "core sized for %.0f um2 of cells (CELL_AREA_UM2)" $cell_area]
}

# core size
# Taps sit every 2 x TAP_DISTANCE along each row outside the macros, so they
# take a fixed share of the free area and the core follows from
# utilization = (macros + cells + taps) / core.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_share [expr {$tap_area / (2.0 * $::env(TAP_DISTANCE) * $row_height)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($macro_area * (1.0 - $tap_share) + $cell_area) / ($utilization - $tap_share)}]
# The outline that integration sees is the die, so the ratio holds for the
# die: rows are chosen for the core area, and the width follows the die height.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set ratio [expr {1.0 / $::env(DIE_ASPECT_RATIO)}]
set linear [expr {$ratio * 2 * $margin_y + 2 * $margin_x}]
set constant [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $ratio * $constant)) / (2 * $ratio)}]
set core_rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($ratio * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

# outline
# Integration holds the block's outline from release 1.3 on, so DIE_SIZE_UM
# fixes the die, and the cells of a new netlist only change the utilization.
if {$::env(DIE_SIZE_UM) ne ""} {
  lassign $::env(DIE_SIZE_UM) fixed_width fixed_height
  set core_rows [expr {round(($fixed_height - 2 * $margin_y) / $row_height)}]
  set core_height [expr {$core_rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set core_width [expr {round(($fixed_width - 2 * $margin_x) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  if {abs($die_width - $fixed_width) > 0.001 || abs($die_height - $fixed_height) > 0.001} {
    error "DIE_SIZE_UM $::env(DIE_SIZE_UM) is not a whole number of sites and rows inside the margins"
  }
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
puts [format "core: %.2f x %.2f um (%.3f mm2, tap share %.4f), die %.2f x %.2f um, %.4f:1" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] $tap_share $die_width $die_height \
  [expr {$die_width / $die_height}]]

# reserved met4 tracks
set met4 [$tech findLayer met4]
set met4_x [[$block findTrackGrid $met4] getGridX]
set track_origin [expr {[lindex $met4_x 0] / double($dbu)}]
set track_pitch [expr {([lindex $met4_x 1] - [lindex $met4_x 0]) / double($dbu)}]
set reserved_pitch [expr {4 * $track_pitch}]
puts [format "reserved met4 tracks at x = %.2f + %.2f k um" $track_origin $reserved_pitch]

# macro orientation
# Turned a quarter, each macro keeps its met4 pins in a band along its west
# and east sides. dout1 faces the pair's read channel and port 1's controls
# (csb1) face the middle channel between the rows.
proc turn_macro {inst read_side port1_side} {
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    set box [$inst getBBox]
    set read_pin [[$inst findITerm {dout1[0]}] getBBox]
    set port1_pin [[$inst findITerm csb1] getBBox]
    set read_east [expr {[$read_pin xMin] > ([$box xMin] + [$box xMax]) / 2}]
    set port1_north [expr {[$port1_pin yMin] > ([$box yMin] + [$box yMax]) / 2}]
    if {($read_side eq "east") == $read_east && ($port1_side eq "north") == $port1_north} {
      return $orient
    }
  }
  error "no quarter turn of [$inst getName] puts dout1 $read_side and port 1 $port1_side"
}

# macro columns
# West and east regions share what the four macro columns, two read channels
# and the corridor leave of the width.
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getHeight] / double($dbu)}]
set macro_height [expr {[$master getWidth] / double($dbu)}]
set read_channel 100.0
set corridor 120.0
set side_region [expr {($core_width - 4 * $macro_width - 2 * $read_channel - $corridor) / 2}]
set column_x {}
set x [expr {$margin_x + $side_region}]
foreach gap [list $read_channel $corridor $read_channel 0] {
  lappend column_x $x
  set x [expr {$x + $macro_width + $gap}]
}

# The met4 pins fill a 1.06 um band at each side of a turned macro. The macro
# spans the fewest reserved periods that leave every pin band and its access
# wire clear of a reserved track by met4 width / 2 + spacing, and sits in the
# middle of that span.
set clearance [expr {([$met4 getWidth] / 2.0 + [$met4 getSpacing]) / $dbu}]
set periods [expr {int(ceil(($macro_width + 2 * $clearance) / $reserved_pitch))}]
set edge_offset [expr {($periods * $reserved_pitch - $macro_width) / 2}]
set edge_offset [expr {round($edge_offset * $dbu) / double($dbu)}]
set snapped_x {}
foreach x $column_x {
  set k [expr {round(($x - $edge_offset - $track_origin) / $reserved_pitch)}]
  lappend snapped_x [expr {$track_origin + $k * $reserved_pitch + $edge_offset}]
}
puts [format "macro span %d reserved periods, pin bands %.2f um from the reserved tracks on each side" \
  $periods $edge_offset]

# macro rows
# Edge channels hold port 0's controls. A macro top edge 0.8 um above a
# multiple of 6.9 um routed where 2.5 and 3.6 overflowed, so every row keeps
# that step. Of the steps nearest the wanted edge channel, the first that puts
# the met4 pin centres within 0.1 um of a met3 track is taken, so that access
# vias land on a track.
set edge_channel 100.0
set met3 [$tech findLayer met3]
set met3_y [[$block findTrackGrid $met3] getGridY]
set met3_origin [expr {[lindex $met3_y 0] / double($dbu)}]
set met3_pitch [expr {([lindex $met3_y 1] - [lindex $met3_y 0]) / double($dbu)}]
set pin_centre {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$mterm getSigType] eq "SIGNAL" && [[$box getTechLayer] getName] eq "met4"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend pin_centre $centre [expr {$macro_height - $centre}]
      }
    }
  }
}
proc track_miss {y pins origin pitch} {
  set worst 0.0
  foreach pin $pins {
    set offset [expr {fmod($y + $pin - $origin, $pitch)}]
    set worst [expr {max($worst, min($offset, $pitch - $offset))}]
  }
  return $worst
}
proc macro_row {bottom height pins origin pitch} {
  set n [expr {round(($bottom + $height - 0.8) / 6.9)}]
  foreach step {0 -1 1 -2 2 -3 3} {
    set y [expr {round((6.9 * ($n + $step) + 0.8 - $height) * 1000) / 1000.0}]
    set miss [track_miss $y $pins $origin $pitch]
    if {$miss <= 0.1} {
      puts [format "macro row at y = %.3f um, met4 pin centres within %.3f um of a met3 track" $y $miss]
      return $y
    }
  }
  error "no macro row near y = $bottom um puts the met4 pins on met3 tracks"
}
set row_y [list \
  [macro_row [expr {$margin_y + $edge_channel}] $macro_height $pin_centre $met3_origin $met3_pitch] \
  [macro_row [expr {$margin_y + $core_height - $edge_channel - $macro_height}] \
    $macro_height $pin_centre $met3_origin $met3_pitch]]

# macro placement
# Bank b = 4k + s: pair k takes the west (k = 0) or east two columns, s picks
# the column within the pair (even west) and the row (0 and 1 south).
foreach inst $macros {
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  set pair [expr {$bank / 4}]
  set source [expr {$bank % 4}]
  set column [expr {2 * $pair + $source % 2}]
  set row [expr {$source / 2}]
  set read_side [expr {$source % 2 == 0 ? "east" : "west"}]
  set port1_side [expr {$row == 0 ? "north" : "south"}]
  set orient [turn_macro $inst $read_side $port1_side]
  set x [lindex $snapped_x $column]
  set y [lindex $row_y $row]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "bank %d: %s at (%.3f, %.3f) %s" $bank [$inst getName] $x $y $orient]
}

# scan flops
swap_scan_flops

# product rules
source [file join [file dirname [info script]] rules.tcl]

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]

# pins
# Pins sit on the tracks of their layer at the die edge; on met4 every
# reserved track is skipped.
proc edge_tracks {layer side} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$side eq "west" || $side eq "east"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set free {}
  set index 0
  foreach track $tracks {
    if {$layer ne "met4" || $index % 4 != 0} {
      lappend free $track
    }
    incr index
  }
  return $free
}
proc place_edge_pins {ports side layer centre step} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks [edge_tracks $layer $side]
  set middle [lsearch -bisect -integer $tracks [expr {round($centre * $dbu)}]]
  set first [expr {$middle - ([llength $ports] * $step) / 2}]
  set index 0
  foreach port $ports {
    set track [expr {[lindex $tracks [expr {$first + $index * $step}]] / double($dbu)}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu) + 0.5}] $track] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - 0.5}] $track] }
      south { set location [list $track [expr {[$die yMin] / double($dbu) + 0.5}]] }
      north { set location [list $track [expr {[$die yMax] / double($dbu) - 0.5}]] }
    }
    if {$side eq "west" || $side eq "east"} {
      set size {1.0 0.3}
    } else {
      set size {0.3 1.0}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set die_middle_y [expr {$die_height / 2}]
place_edge_pins [ports_like fe_*] west met3 $die_middle_y 2
place_edge_pins [ports_like img_*] east met3 $die_middle_y 2

# clk_core at the middle of the corridor, the AHB pins on either side of the
# clocks and resets, the beam markers over the west region
set ahb [ports_like ahb_*]
set half [expr {[llength $ahb] / 2}]
set north_pins [concat [lrange $ahb 0 [expr {$half - 1}]] hclk hresetn clk_core core_rst_n [lrange $ahb $half end]]
set corridor_middle [expr {([lindex $snapped_x 1] + $macro_width + [lindex $snapped_x 2]) / 2}]
place_edge_pins $north_pins north met4 $corridor_middle 1
place_edge_pins [ports_like beam_*] north met4 [expr {$margin_x + $side_region / 2}] 1
place_edge_pins [concat [ports_like scan_*] test_mode] south met4 [expr {$die_width / 2}] 1

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[info exists ::env(CELL_AREA_UM2)] && $::env(CELL_AREA_UM2) ne ""} {
  set netlist_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set netlist_cells [expr {$netlist_cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set used [expr {$used - $netlist_cells + $::env(CELL_AREA_UM2)}]
}
puts [format "utilization: %.2f%% of the core (macros, cells with scan, taps)" \
  [expr {100 * $used / ($core_width * $core_height)}]]

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
