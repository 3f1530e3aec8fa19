# SRAM input pins
# The SRAM pins are on met4, and sign-off's antenna check credits a met4 run
# that ends on one with no diffusion, so about 14 um of met4 already breaks
# the side-area ratio at the pin's 0.06 um2 of gate. The router's own check
# credits the driver and passed 25 such nets, with met4 runs of up to 700 um
# into the write data pins. Every SRAM input whose driver stands further off
# than MACRO_INPUT_REACH therefore gets a buffer of its own beside the pin,
# held under dont_touch, so that only a short stub reaches the pin.

proc macro_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[string match clk* [[$iterm getMTerm] getName]] || [constant_value $net] ne ""} {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

# distance in um from a pin to the middle of its net's driver
proc driver_distance {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set box [[$other getInst] getBBox]
      return [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                     + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu)}]
    }
  }
  return 0.0
}

proc far_macro_inputs {reach} {
  set far {}
  foreach iterm [macro_input_pins] {
    if {[driver_distance $iterm] > $reach} {
      lappend far $iterm
    }
  }
  return $far
}

proc buffer_macro_inputs {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(MACRO_INPUT_BUFFER)]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set count 0
  foreach iterm [far_macro_inputs $::env(MACRO_INPUT_REACH)] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # just outside the macro edge nearest the pin, level with the pin
    set edge [lindex [lsort -real -index 1 [list \
      [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
      [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]] 0 0]
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    switch $edge {
      west {set location [list [expr {[$box xMin] / double($dbu) - $halo_x - $width}] $y]}
      east {set location [list [expr {[$box xMax] / double($dbu) + $halo_x}] $y]}
      south {set location [list $x [expr {[$box yMin] / double($dbu) - $halo_y - $height}]]}
      north {set location [list $x [expr {[$box yMax] / double($dbu) + $halo_y}]]}
    }
    set name [format "%s/%s" [$inst getName] [[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $::env(MACRO_INPUT_BUFFER) -load_pins [get_pins $name] \
      -location $location -buffer_name macro_input -net_name macro_input]
    set_dont_touch $buffer
    [$iterm getNet] setDoNotTouch 1
    incr count
  }
  puts "macro inputs: $count buffers beside SRAM pins"
}

# The place and ECO stages stop on an SRAM input whose driver is far off.
# Legalization moves some of the buffers, where they crowd beside a bus, by
# up to another reach.
proc check_macro_inputs {stage} {
  set reach [expr {2 * $::env(MACRO_INPUT_REACH)}]
  set far [far_macro_inputs $reach]
  puts "macro inputs after $stage: [llength $far] SRAM inputs driven from over $reach um"
  if {[llength $far] > 0} {
    set names {}
    foreach iterm [lrange $far 0 9] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    error "SRAM inputs driven from far off after $stage: $names"
  }
}
