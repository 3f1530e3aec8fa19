set tie_master_name sky130_fd_sc_hd__conb_1
set repeater_pattern {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}
set inverter_pattern {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}

# 1 or 0 for a net that a tie cell drives, else empty
proc constant_value {net} {
  global tie_master_name
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_master_name} {
      return [expr {[[$iterm getMTerm] getName] eq "HI"}]
    }
  }
  return ""
}

proc constant_repeaters {} {
  global repeater_pattern inverter_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $repeater_pattern $name] && ![regexp $inverter_pattern $name]} {
      continue
    }
    if {[constant_value [[$inst findITerm A] getNet]] ne ""} {
      lappend found $inst
    }
  }
  return $found
}

proc tie_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
  }
  return $loads
}

proc unloaded_ties {} {
  global tie_master_name
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tie_master_name && [tie_loads $inst] == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc remove_unloaded_ties {} {
  set removed 0
  foreach inst [unloaded_ties] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

# tie off constant nets
# A buffer or inverter behind a tie cell is replaced by a tie cell of the
# value at its output, until no repeater sees a constant. Each constant pin
# then gets a tie cell of its own next to it, and the nets are held so that
# repair never buffers them again.
proc tie_off_constants {} {
  global tie_master_name inverter_pattern
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster $tie_master_name]
  set replaced 0
  while {[llength [set repeaters [constant_repeaters]]] > 0} {
    foreach inst $repeaters {
      set input [[$inst findITerm A] getNet]
      set value [constant_value $input]
      if {[regexp $inverter_pattern [[$inst getMaster] getName]]} {
        set value [expr {!$value}]
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      set location [$inst getLocation]
      set name "constant_tie_[$inst getName]"
      odb::dbInst_destroy $inst
      if {$output ne "" && $output ne "NULL"} {
        set tie [odb::dbInst_create $block $tie_master $name]
        $tie setLocation {*}$location
        $tie setPlacementStatus PLACED
        [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $output
      }
      incr replaced
    }
  }
  set removed [remove_unloaded_ties]
  repair_tie_fanout -separation $::env(TIE_SEPARATION)
  incr removed [remove_unloaded_ties]
  set held 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr held
      }
    }
  }
  puts "constant nets: $replaced repeaters replaced by tie cells, $removed unloaded tie cells removed, $held tie nets held"
}

# The place and ECO stages stop on a repeater behind a tie cell or a tie cell
# that drives nothing.
proc check_constants {stage} {
  set repeaters [constant_repeaters]
  set unloaded [unloaded_ties]
  puts "constant nets after $stage: [llength $repeaters] buffers and inverters with a constant input, [llength $unloaded] tie cells without a load"
  if {[llength $repeaters] > 0 || [llength $unloaded] > 0} {
    set names {}
    foreach inst [concat $repeaters $unloaded] {
      lappend names [$inst getName]
    }
    error "constant nets after $stage: [lrange $names 0 9]"
  }
}
