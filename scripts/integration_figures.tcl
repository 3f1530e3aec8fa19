set lines {}
set output ""

proc finish {status} {
  global lines output
  if {$output ne ""} {
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel
  }
  foreach line $lines {
    puts $line
  }
  exit $status
}

proc fail {message} {
  global lines
  lappend lines "ERROR: $message"
  finish 1
}

proc figure {name value} {
  global lines
  lappend lines [format "%-46s %s" $name $value]
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

# inputs
if {[info exists ::env(FIGURES_OUT)]} {
  set output $::env(FIGURES_OUT)
}
foreach name {FIGURES_LIBS FIGURES_DB FIGURES_SPEF FIGURES_SDC FIGURES_MODE FIGURES_CORNER FIGURES_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set scan_window [expr {[info exists ::env(FIGURES_SCAN_EN)] && $::env(FIGURES_SCAN_EN) eq "1"}]
set gate_check [expr {[info exists ::env(FIGURES_GATE_ENABLES)] && $::env(FIGURES_GATE_ENABLES) eq "1"}]
set reference_files [expr {[info exists ::env(FIGURES_REFERENCE_SDC)] ? $::env(FIGURES_REFERENCE_SDC) : ""}]
foreach file [concat $::env(FIGURES_LIBS) [list $::env(FIGURES_DB) $::env(FIGURES_SPEF)] $::env(FIGURES_SDC) $reference_files] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "missing input $file"
  }
}
lappend lines "integration figures, mode $::env(FIGURES_MODE), corner $::env(FIGURES_CORNER)"
lappend lines "liberty     [join $::env(FIGURES_LIBS) {, }]"
lappend lines "database    $::env(FIGURES_DB)"
lappend lines "parasitics  $::env(FIGURES_SPEF)"
lappend lines "constraints [join $::env(FIGURES_SDC) {, }]"
if {$reference_files ne ""} {
  lappend lines "reference pins also from [join $reference_files {, }]"
}
if {$scan_window} {
  lappend lines "scan_en case lifted, input delay 0 from clk_core"
}
lappend lines ""

# design, constraints and parasitics
# The SPEF is read again after the constraints because the loads they set
# are not seen by nets that were already reduced when the constraints asked
# for clock arrivals.
if {[catch {
  foreach lib $::env(FIGURES_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FIGURES_DB)
  read_spef $::env(FIGURES_SPEF)
  set ::clock_tree_built 1
  foreach sdc $::env(FIGURES_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(FIGURES_SPEF)
} message]} {
  fail "the design could not be read: $message"
}

set repeater_pattern {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s|inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
set inverter_pattern {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}
set gate_pattern {__s?dlclkp_[0-9]+$}
set latch_pattern {__dl[xr][tb][pn]_[0-9]+$}

# loads of a clock net, through buffers, inverters and clock gates
proc clock_sinks {port} {
  global repeater_pattern inverter_pattern gate_pattern
  set port_net [get_nets -quiet $port]
  if {$port_net eq "" || [lsearch -exact [get_full_name [get_ports -quiet -of_objects $port_net]] $port] < 0} {
    error "no net on port $port"
  }
  set sinks {}
  set pins {}
  set queue [list [list $port_net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib_pin [get_property $pin lib_pin_name]
      set through ""
      if {[regexp $repeater_pattern $master] && $lib_pin eq "A"} {
        set through [expr {$inverted ^ [regexp $inverter_pattern $master]}]
      } elseif {[regexp $gate_pattern $master] && $lib_pin eq "CLK"} {
        set through $inverted
      }
      if {$through eq ""} {
        lappend sinks [list $pin $inverted]
        continue
      }
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set out_net [get_nets -quiet -of_objects $out]
        if {$out_net ne "" && $out_net ne "NULL"} {
          lappend queue [list $out_net $through]
        }
      }
    }
  }
  return [list $sinks $pins]
}

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# {pin clock} of every -reference_pin in an SDC as write_sdc writes it
proc reference_pins {text source} {
  set found [dict create]
  foreach line [split [string map {"\\\n" " "} $text] \n] {
    if {![string match "*-reference_pin*" $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{?([^\s\{\}\]]+)\}?\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      error "unread reference pin in $source: $line"
    }
    dict set found $pin $clock
  }
  return $found
}

proc range_of {arrivals index} {
  set sorted [lsort -real -index $index $arrivals]
  list [lindex $sorted 0] [lindex $sorted end]
}

if {[catch {
  set_cmd_units -time ns

  # parasitics on every clock net
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  set unannotated [dict create]
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "Found *" $line]} {
      dict set unannotated [string map {\\ {}} $line] 1
    }
  }

  # port registers
  # These are the capture registers of paths from the inputs and the launch
  # registers of paths to the outputs, as the sign-off's clocks check takes them.
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set port_registers [dict create]
  foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000000] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set delayed_outputs {}
  foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000000] {
    if {[$end is_output_delay]} {
      lappend delayed_outputs [$end pin]
    }
  }
  if {[llength $delayed_outputs] > 0} {
    foreach pin [get_fanin -to $delayed_outputs -flat -startpoints_only] {
      dict set port_registers [get_full_name $pin] 1
    }
  }

  # clock arrivals
  set branches [dict create hclk {u_ahb.count_copy*}]
  set means [dict create]
  foreach clock {clk_core hclk} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    lassign [clock_sinks $port] sinks tree_pins
    set missing {}
    foreach pin $tree_pins {
      if {[dict exists $unannotated [string map {\\ {}} [get_full_name $pin]]]} {
        lappend missing [get_full_name $pin]
      }
    }
    if {[llength $missing] > 0} {
      error "[llength $missing] pins of the $clock tree have no parasitics, first [lindex $missing 0]"
    }
    set registers {}
    set macros {}
    set latches {}
    set other_loads {}
    foreach entry $sinks {
      lassign $entry pin inverted
      if {![get_property $pin is_register_clock]} {
        lappend other_loads [get_full_name $pin]
        continue
      }
      set edge [expr {$inverted ? "fall" : "rise"}]
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set row [list [get_full_name $pin] $late $early [expr {($late + $early) / 2.0}]]
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macros $row
      } else {
        lappend registers $row
        if {[regexp $latch_pattern [get_property $cell ref_name]]} {
          lappend latches [get_full_name $pin]
        }
      }
    }
    if {[llength $registers] == 0} {
      error "$clock reaches no register"
    }
    set all [concat $registers $macros]
    lassign [range_of $all 1] first_late last_late
    lassign [range_of $all 2] first_early last_early
    set mean [mean_clock_arrival $clock]
    dict set means $clock $mean
    set own_mean [expr {[tcl::mathop::+ {*}[lmap row $registers {lindex $row 3}]] / [llength $registers]}]
    set at_ports {}
    foreach row $registers {
      if {[dict exists $port_registers [lindex $row 0]]} {
        lappend at_ports [concat $row [expr {abs([lindex $row 3] - $mean)}]]
      }
    }
    if {[llength $at_ports] == 0} {
      error "no port register on $clock"
    }
    set farthest [lindex [lsort -real -index 4 $at_ports] end]
    set port_mean [expr {[tcl::mathop::+ {*}[lmap row $at_ports {lindex $row 3}]] / [llength $at_ports]}]

    figure "$clock register and latch clock pins" [llength $registers]
    figure "$clock latch clock pins" [concat [llength $latches] $latches]
    figure "$clock SRAM clock pins" [llength $macros]
    if {[llength $other_loads] > 0} {
      figure "$clock loads that are no clock pins" "[llength $other_loads], first [lindex $other_loads 0]"
    }
    figure "$clock earliest late arrival" [format "%.3f %s" [lindex $first_late 1] [lindex $first_late 0]]
    figure "$clock latest late arrival" [format "%.3f %s" [lindex $last_late 1] [lindex $last_late 0]]
    figure "$clock skew of late arrivals" [format %.3f [expr {[lindex $last_late 1] - [lindex $first_late 1]}]]
    figure "$clock earliest early arrival" [format "%.3f %s" [lindex $first_early 2] [lindex $first_early 0]]
    figure "$clock latest early arrival" [format "%.3f %s" [lindex $last_early 2] [lindex $last_early 0]]
    figure "$clock skew of early arrivals" [format %.3f [expr {[lindex $last_early 2] - [lindex $first_early 2]}]]
    if {[llength $macros] > 0} {
      set latest_macro [lindex [lsort -real -index 1 $macros] end]
      figure "$clock latest SRAM clock pin" [format "%.3f %s" [lindex $latest_macro 1] [lindex $latest_macro 0]]
    }
    if {[dict exists $branches $clock]} {
      set pattern [dict get $branches $clock]
      set inside [lsearch -all -inline -glob -index 0 $all $pattern]
      set outside [lsearch -all -inline -not -glob -index 0 $all $pattern]
      if {[llength $inside] == 0 || [llength $outside] == 0} {
        error "no $clock sink, or every one, matches $pattern"
      }
      lassign [range_of $inside 1] low high
      figure "$clock late arrivals of $pattern" [format "%.3f to %.3f (%d sinks)" [lindex $low 1] [lindex $high 1] [llength $inside]]
      lassign [range_of $outside 1] low high
      figure "$clock late arrivals of the other sinks" [format "%.3f to %.3f (%d sinks)" [lindex $low 1] [lindex $high 1] [llength $outside]]
    }
    figure "$clock mean arrival, every register" [format %.6f $mean]
    figure "$clock mean arrival, tree sinks" [format %.6f $own_mean]
    figure "$clock mean arrival, port registers" [format "%.6f (%d registers)" $port_mean [llength $at_ports]]
    figure "$clock largest port register distance" [format "%.6f %s at %.3f" [lindex $farthest 4] [lindex $farthest 0] [lindex $farthest 3]]
    lappend lines ""
  }

  # reference pins
  # The constraints place them with at_mean_arrival, so the session's own
  # are read back from the timer. Those of other constraints, such as the
  # hand-off's, which are placed over every corner, are read from their files.
  set written [file tempfile written_sdc]
  close $written
  write_sdc -no_timestamp $written_sdc
  set references [list session [reference_pins [slurp $written_sdc] "the session's constraints"]]
  file delete $written_sdc
  foreach file $reference_files {
    lappend references [file tail $file] [reference_pins [slurp $file] $file]
  }
  foreach {source pins} $references {
    if {[dict size $pins] == 0} {
      error "no reference pin in the constraints of $source"
    }
    dict for {pin clock} $pins {
      set found [get_pins -quiet $pin]
      if {[llength $found] != 1} {
        error "no pin $pin"
      }
      set late [get_property $found arrival_max_rise]
      set early [get_property $found arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at $pin"
      }
      set middle [expr {($late + $early) / 2.0}]
      figure "reference pin of $clock, $source" [format "%.3f, %+.1f ps from the mean, %s" \
        $middle [expr {1000 * ($middle - [dict get $means $clock])}] $pin]
    }
  }
  lappend lines ""

  # port slacks
  set groups {
    {fe_ inputs} input fe_*
    {fe_ outputs} output fe_*
    {beam_ inputs} input beam_*
    {img_ready} input img_ready
    {img_ outputs} output img_*
    {ahb_ inputs} input ahb_*
    {ahb_ outputs} output ahb_*
    {scan_in} input scan_in*
    {scan_out} output scan_out*
  }
  foreach {side word} {max setup min hold} {
    set overall ""
    foreach {label direction pattern} $groups {
      set names [lmap port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {get_full_name $port}]
      set ports [lsearch -all -inline -glob $names $pattern]
      if {[llength $ports] == 0} {
        error "no $direction matches $pattern"
      }
      set key [expr {$direction eq "input" ? "-from" : "-to"}]
      set worst ""
      foreach end [find_timing_paths -path_delay $side $key [get_ports $ports] -group_path_count 1] {
        set slack [ns [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set at [expr {$direction eq "input" ? [get_property $end startpoint] : [$end pin]}]
          set worst [list $slack [get_full_name $at]]
        }
      }
      if {$worst eq ""} {
        figure "$word, $label" "no path"
        continue
      }
      figure "$word, $label" [format "%.3f %s" {*}$worst]
      if {$overall eq "" || [lindex $worst 0] < [lindex $overall 0]} {
        set overall $worst
      }
    }
    figure "$word, worst port" [format "%.3f %s" {*}$overall]
  }
  lappend lines ""

  # worst paths
  foreach {side word} {max setup min hold} {
    set worst [ns [sta::worst_slack_cmd $side]]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    figure "worst $word" [format "%.6f %s to %s" $worst \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach {from to} {clk_core hclk hclk clk_core clk_core clk_core hclk hclk} {
    set label [expr {$from eq $to ? "worst register hold within $from" : "worst hold from $from to $to"}]
    set launch [expr {$from eq $to ? [all_registers -clock $from -clock_pins] : [get_clocks $from]}]
    set paths [find_timing_paths -path_delay min -from $launch -to [get_clocks $to] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      figure $label "no path"
      continue
    }
    set path [lindex $paths 0]
    figure $label [format "%.3f %s to %s" [ns [$path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  # clock gate enables between the clocks
  if {$gate_check} {
    lappend lines ""
    foreach {from to} {hclk clk_core clk_core hclk} {
      set ends [dict create]
      set gates {}
      foreach end [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000000] {
        set pin [$end pin]
        dict set ends [get_full_name $pin] 1
        if {![$pin is_top_level_port] && [regexp {__sdlclkp_[0-9]+$} [get_property [get_cells -of_objects $pin] ref_name]]
            && [get_property $pin lib_pin_name] eq "GATE"} {
          lappend gates [get_full_name $pin]
        }
      }
      figure "endpoints from $from into $to" [dict size $ends]
      figure "clock gate enables from $from into $to" [llength $gates]
      foreach pin $gates {
        lappend lines "  $pin"
      }
    }
  }

  # scan_en window
  # With the case lifted the port is timed like a data input from the
  # tester's clock, at 0 ns, so its slacks and arrivals give the window.
  if {$scan_window} {
    lappend lines ""
    set scan_port [get_ports scan_en]
    unset_case_analysis $scan_port
    set_input_delay 0 -clock clk_core $scan_port
    foreach {side word} {max setup min hold} {
      set by_clock [dict create]
      set sce_flops {}
      set sce_gates {}
      set others {}
      foreach end [find_timing_paths -path_delay $side -from $scan_port -group_path_count 100000000] {
        set pin [$end pin]
        set slack [ns [$end slack]]
        set arrival [ns [$end data_arrival_time]]
        set clock [get_full_name [$end target_clk]]
        set name [get_full_name $pin]
        if {![dict exists $by_clock $clock] || $slack < [lindex [dict get $by_clock $clock] 0]} {
          dict set by_clock $clock [list $slack $name]
        }
        set master [expr {[$pin is_top_level_port] ? "" : [get_property [get_cells -of_objects $pin] ref_name]}]
        set lib_pin [expr {$master eq "" ? "" : [get_property $pin lib_pin_name]}]
        if {$lib_pin eq "SCE" && [regexp $gate_pattern $master]} {
          lappend sce_gates [list $name $arrival]
        } elseif {$lib_pin eq "SCE"} {
          lappend sce_flops [list $name $arrival]
        } else {
          lappend others [list $name $arrival]
        }
      }
      if {[dict size $by_clock] == 0} {
        error "scan_en reaches no timed endpoint"
      }
      dict for {clock worst} $by_clock {
        figure "scan_en $word into $clock" [format "%.3f %s" {*}$worst]
      }
      set bound [expr {$side eq "max" ? "latest" : "earliest"}]
      foreach {label rows} [list "scan flops (SCE)" $sce_flops "clock gates (SCE)" $sce_gates "other endpoints" $others] {
        if {[llength $rows] == 0} {
          figure "scan_en $bound arrival, $label" "none"
          continue
        }
        lassign [range_of $rows 1] low high
        set row [expr {$side eq "max" ? $high : $low}]
        figure "scan_en $bound arrival, $label" [format "%.3f %s (%d endpoints)" [lindex $row 1] [lindex $row 0] [llength $rows]]
      }
    }
  }
} message]} {
  fail "the session stopped: $message"
}

lappend lines "" "done"
finish 0
