source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
read_sdc -mode func $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] rules.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout $::env(MAX_FANOUT) [current_design]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_cell $::env(CLOCK_TRUNK_CELL)

# floorplan landmarks
# The trunk follows the macro columns: the corridor between the two pairs,
# the middle channel between the rows, the two read channels and the west
# and east regions.
set core [$block getCoreArea]
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
set column_edges {}
foreach box $macro_boxes {
  if {[$box yMax] < $die_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend column_edges [list [$box xMin] [$box xMax]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set column_edges [lsort -integer -index 0 -unique $column_edges]
if {[llength $column_edges] != 4} {
  error "expected four macro columns, found [llength $column_edges]"
}
set middle_y [expr {($south_top + $north_bottom) / 2}]
lassign $column_edges column_a1 column_b1 column_a2 column_b2
set hub_x [dict create \
  west [expr {([$core xMin] + [lindex $column_a1 0]) / 2}] \
  read_west [expr {([lindex $column_a1 1] + [lindex $column_b1 0]) / 2}] \
  corridor [expr {([lindex $column_b1 1] + [lindex $column_a2 0]) / 2}] \
  read_east [expr {([lindex $column_a2 1] + [lindex $column_b2 0]) / 2}] \
  east [expr {([lindex $column_b2 1] + [$core xMax]) / 2}]]
set corridor_x [dict get $hub_x corridor]

# groups of at most limit items and at most span dbu across, split at the
# median of the wider side
proc split_groups {items limit {span 0}} {
  set xs [lmap item $items {lindex $item 2}]
  set ys [lmap item $items {lindex $item 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && ($span == 0 || max($width, $height) <= $span)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 2 : 3}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]
}

# clock gates
# Each gate of clk_core moves to the centroid of the clock pins behind it, so
# that the tree it drives is as shallow as a tap's. Legalization follows with
# the trunk's. The many small gates of hclk stay, since their trees are
# shallow already.
proc gate_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc macro_gate {inst} {
  set loads [gate_loads $inst]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# A gate whose registers fit in a few leaves stands in the place of a tap.
# It drives its leaves more slowly than a tap buffer does, so more leaves
# made it the latest branch.
proc tap_gate {inst} {
  global dbu
  set sinks {}
  foreach iterm [gate_loads $inst] {
    set box [$iterm getBBox]
    lappend sinks [list sink [list $iterm] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] == 0} {
    return 0
  }
  set leaves [split_groups $sinks $::env(CLOCK_GATE_LEAF_SINKS) [expr {$::env(CLOCK_GATE_LEAF_SPAN) * $dbu}]]
  return [expr {[llength $leaves] <= $::env(CLOCK_TAP_GATE_LEAVES)}]
}

foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [gate_loads $inst] {
    set box [$load getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# clock sinks
# Every load of the port's net: flops, lockup latches, SRAM clock pins and
# clock gates. Each belongs to the column whose centre is nearest.
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set column_loads [dict create]
set balance_heads [dict create]
set core_gates {}
set macro_gates {}
set tap_gates {}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  dict for {column column_x} $hub_x {
    if {$nearest eq "" || abs($x - $column_x) < $best} {
      set nearest $column
      set best [expr {abs($x - $column_x)}]
    }
  }
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [macro_gate $inst]} {
    # an SRAM port's gate drives its pin alone and stands in the place of a
    # tap; sized up as the others, since a trunk net is its input
    $inst swapMaster $gate_master
    lappend macro_gates $inst
    dict lappend column_loads $nearest [list macro_gate [list $iterm] $x $y]
    dict lappend balance_heads clk_core [list [$inst getName] CLK GCLK]
  } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [tap_gate $inst]} {
    # Hung on a branch, as the wide gates are, these loaded the branch nets
    # to 0.4 pF and set the latest branch; below a hub they drive their
    # leaves as a tap does.
    $inst swapMaster $gate_master
    lappend tap_gates $inst
    dict lappend column_loads $nearest [list tap_gate [list $iterm] $x $y]
    dict lappend balance_heads clk_core [list [$inst getName] CLK GCLK]
  } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    # sized up to drive the root of the tree behind it
    $inst swapMaster $gate_master
    lappend core_gates $inst
    dict lappend column_loads $nearest [list gate [list $iterm] $x $y]
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend column_loads $nearest [list macro [list $iterm] $x $y]
  } else {
    dict lappend column_loads $nearest [list sink [list $iterm] $x $y]
  }
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 2]
    incr sum_y [lindex $item 3]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

proc pin_names {iterms} {
  lmap iterm $iterms {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
}

proc add_trunk_buffer {name net_name location loads} {
  global dbu trunk_cell trunk_buffers
  lassign $location x y
  set inst [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [pin_names $loads]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name $net_name]
  set name [get_full_name $inst]
  lappend trunk_buffers $name
  return [[ord::get_db_block] findInst $name]
}

# trunk plan
# Sinks of a column are cut into taps of at most CLOCK_TAP_SINKS and
# CLOCK_TAP_SPAN um across, each at its sinks' centroid. Each SRAM clock pin
# has a tap of its own, so that it can be balanced apart from the flops
# around it. Taps of a column are cut into hubs of at most CLOCK_HUB_LOADS,
# each at its taps' centroid. The hubs of each side are cut into branches of
# at most CLOCK_BRANCH_HUBS, driven from the foot of the corridor. Every
# register is then four trunk buffers below the pin. A clock gate hangs on
# the nearest branch of its side that drives fewer than CLOCK_BRANCH_LOADS
# hubs and gates, level with the hubs, and drives taps of its own. Gates
# that took the nearest branch alone loaded one with 11 pins and 0.46 pF,
# whose slew of 0.7 ns set the latest branch and moved it with placement.
set taps {}
set hubs {}
set side_gates {}
dict for {column loads} $column_loads {
  set sinks [lsearch -all -inline -index 0 $loads sink]
  set gates [lsearch -all -inline -index 0 $loads gate]
  foreach gate $gates {
    lappend side_gates [concat $gate $column]
  }
  set heads {}
  set index 0
  set groups [split_groups $sinks $::env(CLOCK_TAP_SINKS) [expr {$::env(CLOCK_TAP_SPAN) * $dbu}]]
  foreach macro_pin [lsearch -all -inline -index 0 $loads macro] {
    lappend groups [list $macro_pin]
  }
  foreach gate [concat [lsearch -all -inline -index 0 $loads macro_gate] [lsearch -all -inline -index 0 $loads tap_gate]] {
    lappend heads [list tap [lindex $gate 1] [lindex $gate 2] [lindex $gate 3]]
  }
  foreach group $groups {
    set name tap_${column}_$index
    set iterms [concat {*}[lmap item $group {lindex $item 1}]]
    lappend taps [list $name $iterms [centroid $group]]
    lappend heads [list tap $iterms {*}[centroid $group]]
    incr index
  }
  set index 0
  foreach group [split_groups $heads $::env(CLOCK_HUB_LOADS)] {
    set iterms [concat {*}[lmap item $group {lindex $item 1}]]
    lappend hubs [list hub_${column}_$index $iterms {*}[centroid $group] $column]
    incr index
  }
}
set branches {}
foreach side {west middle east} columns {{west read_west} {corridor} {read_east east}} {
  set side_hubs [lmap hub $hubs {
    if {[lindex $hub 4] in $columns} { set hub } else { continue }
  }]
  set groups [split_groups $side_hubs $::env(CLOCK_BRANCH_HUBS)]
  set group_iterms [lmap group $groups {concat {*}[lmap item $group {lindex $item 1}]}]
  set group_places [lmap group $groups {centroid $group}]
  set group_loads [lmap group $groups {llength $group}]
  foreach gate $side_gates {
    lassign $gate kind iterms x y column
    if {$column ni $columns} {
      continue
    }
    # the nearest branch with room, else a branch of its own
    set order {}
    set index 0
    foreach place $group_places {
      lassign $place group_x group_y
      lappend order [list $index [expr {abs($x - $group_x) + abs($y - $group_y)}]]
      incr index
    }
    set order [lsort -real -index 1 $order]
    set nearest ""
    foreach entry $order {
      if {[lindex $group_loads [lindex $entry 0]] < $::env(CLOCK_BRANCH_LOADS)} {
        set nearest [lindex $entry 0]
        break
      }
    }
    if {$nearest eq ""} {
      set nearest [llength $group_iterms]
      lappend group_iterms {}
      lappend group_places [list $x $y]
      lappend group_loads 0
    }
    lset group_iterms $nearest [concat [lindex $group_iterms $nearest] $iterms]
    lset group_loads $nearest [expr {[lindex $group_loads $nearest] + 1}]
  }
  set index 0
  foreach iterms $group_iterms {
    lappend branches [list branch_${side}_$index $iterms]
    incr index
  }
}

# root
# The root stands at the top of the corridor, under the clk_core pin.
set trunk_buffers {}
set pin_box [$clock_port getBBox]
set root_location [list [$pin_box xMin] [expr {[$core yMax] - 10 * $dbu}]]
set all_loads [lmap iterm [$clock_net getITerms] {set iterm}]
add_trunk_buffer clock_root clock_trunk $root_location $all_loads

# branches, hubs and taps
# Branch buffers stand side by side at the foot of the corridor on the
# middle channel.
set offset [expr {-10 * ([llength $branches] - 1)}]
foreach branch $branches {
  lassign $branch name iterms
  add_trunk_buffer clock_$name clock_trunk_$name [list [expr {$corridor_x + $offset * $dbu}] $middle_y] $iterms
  incr offset 20
}
foreach hub $hubs {
  lassign $hub name iterms x y
  add_trunk_buffer clock_$name clock_trunk_$name [list $x $y] $iterms
}
set tap_nets {}
foreach tap $taps {
  lassign $tap name iterms location
  set inst [add_trunk_buffer clock_$name clock_leaf_$name $location $iterms]
  lappend tap_nets [[[$inst findITerm X] getNet] getName]
  dict lappend balance_heads clk_core [list [$inst getName] A X]
}
puts "clk_core trunk: [llength $branches] branches, [llength $hubs] hubs, [llength $taps] taps, [llength $trunk_buffers] buffers"

# gate taps
# Below each gate of clk_core its registers are cut into taps as a column's
# are, so that a gated register, like any other, sits below a tap and a
# shallow leaf tree. The gate itself stands level with the hubs. Gated
# registers lie sparse, and the tree builder gave their taps two levels of
# leaves where a column's taps have one, so the leaves below a gate's taps
# are placed here, one level, at most CLOCK_GATE_LEAF_SINKS registers and
# CLOCK_GATE_LEAF_SPAN um across each.
set gate_outputs {}
foreach gate $core_gates {
  set output [[$gate findITerm GCLK] getNet]
  lappend gate_outputs [$output getName]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list sink [list $iterm] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set index 0
  foreach group [split_groups $sinks $::env(CLOCK_TAP_SINKS)] {
    set iterms [concat {*}[lmap item $group {lindex $item 1}]]
    set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
    set inst [add_trunk_buffer clock_tap_${name}_$index clock_leaf_${name}_$index [centroid $group] $iterms]
    dict lappend balance_heads clk_core [list [$inst getName] A X]
    set leaf 0
    foreach leaf_group [split_groups $group $::env(CLOCK_GATE_LEAF_SINKS) [expr {$::env(CLOCK_GATE_LEAF_SPAN) * $dbu}]] {
      lassign [centroid $leaf_group] x y
      insert_buffer -buffer_cell $::env(CLOCK_GATE_LEAF_CELL) \
        -load_pins [get_pins [pin_names [concat {*}[lmap item $leaf_group {lindex $item 1}]]]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_leaf_buffer_${name}_${index}_$leaf -net_name clock_gated_${name}_${index}_$leaf
      incr leaf
    }
    incr index
  }

  # A gate of several taps drives them through a clkbuf_16 beside it. A
  # coefficient gate that drove its two taps itself took 0.93 ns at 0.66 ns
  # of slew and gave the latest sink (3.47 ns at ss in trial u8).
  if {$index > 1} {
    set box [$gate getBBox]
    add_trunk_buffer clock_driver_$name clock_drive_$name \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] [gate_loads $gate]
  }
}

# leaves below the gates that stand as taps, as below a gate's taps
foreach gate $tap_gates {
  set output [[$gate findITerm GCLK] getNet]
  lappend gate_outputs [$output getName]
  set sinks {}
  foreach iterm [gate_loads $gate] {
    set box [$iterm getBBox]
    lappend sinks [list sink [list $iterm] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set name [string map {. _ \\ {} [ {} ] {}} [$gate getName]]
  set leaf 0
  foreach leaf_group [split_groups $sinks $::env(CLOCK_GATE_LEAF_SINKS) [expr {$::env(CLOCK_GATE_LEAF_SPAN) * $dbu}]] {
    lassign [centroid $leaf_group] x y
    insert_buffer -buffer_cell $::env(CLOCK_GATE_LEAF_CELL) \
      -load_pins [get_pins [pin_names [concat {*}[lmap item $leaf_group {lindex $item 1}]]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_leaf_buffer_${name}_$leaf -net_name clock_gated_${name}_$leaf
    incr leaf
  }
}

# hclk taps
# The registers that hclk reaches without a gate hang on taps of their own, and its gates are sized
# up as those of clk_core, so that both kinds of branch can be balanced.
set hclk_sinks {}
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    dict lappend balance_heads hclk [list [$inst getName] CLK GCLK]
  } else {
    set box [$iterm getBBox]
    lappend hclk_sinks [list sink [list $iterm] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set index 0
foreach group [split_groups $hclk_sinks $::env(CLOCK_TAP_SINKS)] {
  set iterms [concat {*}[lmap item $group {lindex $item 1}]]
  set inst [add_trunk_buffer clock_tap_hclk_$index clock_leaf_hclk_$index [centroid $group] $iterms]
  lappend tap_nets [[[$inst findITerm X] getNet] getName]
  dict lappend balance_heads hclk [list [$inst getName] A X]
  incr index
}
puts "hclk: $index taps"

# hclk trunk
# The tree builder gave hclk five levels of small buffers from its pin to the
# gates, which set hclk 0.6 to 1 ns behind clk_core and took two hold buffers
# on each snapshot bit that test capture times between the two trees. Its
# gates and taps are cut into hubs of at most CLOCK_HUB_LOADS and the hubs
# into branches of at most CLOCK_BRANCH_HUBS, below a root under the pin, as
# clk_core's are.
set hclk_port [$block findBTerm hclk]
set hclk_heads {}
foreach iterm [[$hclk_port getNet] getITerms] {
  set box [$iterm getBBox]
  lappend hclk_heads [list head [list $iterm] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set hclk_hubs {}
set index 0
foreach group [split_groups $hclk_heads $::env(CLOCK_HUB_LOADS)] {
  set inst [add_trunk_buffer clock_hclk_hub_$index clock_trunk_hclk_hub_$index [centroid $group] \
    [concat {*}[lmap item $group {lindex $item 1}]]]
  lappend hclk_hubs [list hub [list [$inst findITerm A]] {*}[centroid $group]]
  incr index
}
set hclk_branches {}
set index 0
foreach group [split_groups $hclk_hubs $::env(CLOCK_BRANCH_HUBS)] {
  set inst [add_trunk_buffer clock_hclk_branch_$index clock_trunk_hclk_branch_$index [centroid $group] \
    [concat {*}[lmap item $group {lindex $item 1}]]]
  lappend hclk_branches [$inst findITerm A]
  incr index
}
set pin_box [$hclk_port getBBox]
add_trunk_buffer clock_hclk_root clock_trunk_hclk [list [$pin_box xMin] [expr {[$core yMax] - 10 * $dbu}]] $hclk_branches
puts "hclk trunk: [llength $hclk_branches] branches, [llength $hclk_hubs] hubs"

# trunk nets
# From the pin to the taps' inputs. Through the clock layer range they keep
# to met3 and met4. Like every clock net they have the default width and
# spacing: with double spacing a turn on met4 cost the router more than one
# on met2, which product rule 1 forbids to a trunk.
set trunk_nets [concat [list [$clock_net getName] [[$hclk_port getNet] getName]] $gate_outputs]
foreach name $trunk_buffers {
  set net [[[$block findInst $name] findITerm X] getNet]
  if {[$net getName] ni $tap_nets} {
    lappend trunk_nets [$net getName]
  }
}

# trunk placement
detailed_placement
foreach name $trunk_buffers {
  set_dont_touch [get_cells $name]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets $net]
}

# leaves
# The tree builder works below the taps and behind the gates of hclk, and
# gives its nets no non-default rule either.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && $inst ni $core_gates && $inst ni $macro_gates && $inst ni $tap_gates} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none
report_cts -out_file $::env(RESULTS_DIR)/cts.rpt

# gates without a tree
# The tree builder leaves a gate of a few registers without buffers, so the
# gate drives their clock pins over the wire to them (193 um and 152 ps at tt
# behind an hclk pattern gate in trial u6). Each such gate gets a leaf at its
# registers' centroid, which the leaf sizes below fit.
set bare_gates 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]] || $inst in $macro_gates} {
    continue
  }
  set sinks {}
  foreach load [gate_loads $inst] {
    if {[[[$load getInst] getMaster] isSequential]} {
      set box [$load getBBox]
      lappend sinks [list sink [list $load] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [centroid $sinks] x y
  set name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]
  insert_buffer -buffer_cell $::env(CLOCK_GATE_LEAF_CELL) \
    -load_pins [get_pins [pin_names [concat {*}[lmap item $sinks {lindex $item 1}]]]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_leaf_buffer_${name}_bare -net_name clock_gated_${name}_bare
  incr bare_gates
}
puts "gates without a tree: $bare_gates given a leaf"

# legalization
detailed_placement
check_placement -verbose

# leaf sizes
# A leaf is a clock buffer with a register or an SRAM pin on its net. The
# tree builder and the gate leaves above use clkbuf_16 where a clkbuf_8
# drives the same load within the slew aim, at half the internal power and
# input capacitance. Each leaf gets the smallest cell of CLOCK_LEAF_CELLS
# whose slowest pin on its net stays within CLOCK_LEAF_SLEW at the slow
# corner, or within CLOCK_GATED_LEAF_SLEW behind a gate: a gated leaf draws
# power only while its gate is open, and its routed wires came out longer
# than placement estimated (145 ps at tt in trial t11).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_masters [lmap name $::env(CLOCK_LEAF_CELLS) {[ord::get_db] findMaster $name}]
set trunk_names [dict create]
foreach name $trunk_buffers {
  dict set trunk_names $name 1
}
# whether a clock gate stands above a buffer
proc behind_gate {inst} {
  while {1} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__sdlclkp_[0-9]+$} $master]} {
      return 1
    }
    if {![regexp {__(clkbuf|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
      return 0
    }
    set inst $driver
  }
}

set leaf_sizes [dict create]
set over_aim {}
set over_list {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {__clkbuf_[0-9]+$} [$master getName]] || [dict exists $trunk_names [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {__(clkbuf|clkdlybuf4s[0-9]+|sdlclkp)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    continue
  }
  set pins [get_pins -of_objects [get_nets [$net getName]]]
  set aim [expr {[behind_gate $inst] ? $::env(CLOCK_GATED_LEAF_SLEW) : $::env(CLOCK_LEAF_SLEW)}]
  foreach candidate $leaf_masters {
    $inst swapMaster $candidate
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $aim} {
      break
    }
  }
  set clock_sinks [llength [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE clk0 clk1}} { set iterm } else { continue }
  }]]
  if {$clock_sinks > 0 && $slew > $aim * (1 + $::env(CLOCK_LEAF_SPLIT_MARGIN))} {
    lappend over_aim $inst
  }
  if {$clock_sinks > 0 && $slew > $aim} {
    lappend over_list [format "%.3f/%.2f %s" $slew $aim [$inst getName]]
  }
  dict incr leaf_sizes [[$inst getMaster] getName]
}
puts "leaf sizes: $leaf_sizes"

# leaves over their aim
# A clkbuf_16 leaf whose slowest pin still misses its aim drives too much
# wire: 16 registers on 476 um gave 141.7 ps at tt behind a coefficient gate
# in trial u4. Its registers are cut in two at the median of the wider side,
# and the second half gets a leaf of its own on the same input net.
set split_leaves 0
foreach inst $over_aim {
  set net [[$inst findITerm X] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list sink [list $iterm] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  lassign [split_groups $sinks [expr {([llength $sinks] + 1) / 2}]] kept moved
  set name [$inst getName]_half
  set feed_net [[$inst findITerm A] getNet]
  set held [$feed_net isDoNotTouch]
  make_instance $name [get_lib_cells */[[$inst getMaster] getName]]
  make_net ${name}_net
  # a tap's net is held under dont_touch from the trunk on
  $feed_net setDoNotTouch 0
  connect_pin [$feed_net getName] $name/A
  $feed_net setDoNotTouch $held
  connect_pin ${name}_net $name/X
  foreach pin [pin_names [concat {*}[lmap item $moved {lindex $item 1}]]] {
    disconnect_pin [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    connect_pin ${name}_net $pin
  }
  set half [$block findInst $name]
  $half setLocation {*}[centroid $moved]
  $half setPlacementStatus PLACED
  $inst setLocation {*}[centroid $kept]
  incr split_leaves
}
puts "leaves over their aim: [llength $over_list], [llength $over_aim] by more than the margin, $split_leaves cut in two"
puts [join [lrange [lsort -decreasing $over_list] 0 4] \n]
detailed_placement

# late branches
# The latest clk_core branch sets the delay that every other branch is
# padded to, and a smaller leaf is a slower one. Below a head whose mean
# arrival at the slow corner is over CLOCK_LATE_AIM, the tree's buffers go
# one size up, round by round.
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend buffers $inst {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $buffers
}

set next_size [dict create]
foreach smaller [lrange $::env(CLOCK_LEAF_CELLS) 0 end-1] larger [lrange $::env(CLOCK_LEAF_CELLS) 1 end] {
  dict set next_size $smaller [[ord::get_db] findMaster $larger]
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set means [branch_means clk_core [dict get $balance_heads clk_core]]
  set late 0
  set upsized 0
  foreach head [dict get $balance_heads clk_core] {
    lassign $head name input output
    if {![dict exists $means $name] || [dict get $means $name] <= $::env(CLOCK_LATE_AIM)} {
      continue
    }
    incr late
    foreach inst [tree_buffers [[[$block findInst $name] findITerm $output] getNet]] {
      set master [[$inst getMaster] getName]
      if {[dict exists $next_size $master] && ![dict exists $trunk_names [$inst getName]]} {
        $inst swapMaster [dict get $next_size $master]
        incr upsized
      }
    }
  }
  puts "late branches, round $round: $late over $::env(CLOCK_LATE_AIM) ns, $upsized buffers one size up"
  if {$upsized == 0} {
    break
  }
  detailed_placement
}

# branch balance
# The tree builder balances each tap's tree on its own, so their depths
# differ. Round by round, the branches that come early get delay cells ahead
# of their heads and close on the latest one.
write_clock_heads $::env(RESULTS_DIR)/clock_heads.txt $balance_heads
set_propagated_clock [all_clocks]
set added 0
set targets [dict create]
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set delays {}
  set touched {}
  dict for {clock heads} $balance_heads {
    set target [expr {[dict exists $targets $clock] ? [dict get $targets $clock] : ""}]
    # hclk is padded to clk_core's target at least, so that test capture
    # between the two trees needs no hold buffers for their difference
    set floor [expr {$clock eq "hclk" && [dict exists $targets clk_core] ? [dict get $targets clk_core] : ""}]
    lassign [balance_branches $clock $heads $::env(CLOCK_BALANCE_TOLERANCE) $::env(CLOCK_BALANCE_CELLS) $target $floor] \
      target new nets
    dict set targets $clock $target
    lappend delays {*}$new
    lappend touched {*}$nets
  }
  if {[llength $delays] == 0 && [llength $touched] == 0} {
    break
  }
  lappend trunk_buffers {*}$delays
  incr added [llength $delays]
  detailed_placement
}
puts "balance: $added delay cells ahead of early branches"
write_branch_report $::env(RESULTS_DIR)/branches.txt $balance_heads

# trunk nets again, with the balance buffers
foreach name $trunk_buffers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {[$net getName] ni $tap_nets && [$net getName] ni $trunk_nets} {
    lappend trunk_nets [$net getName]
  }
  set_dont_touch [get_cells $name]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets $net]
}
check_placement -verbose

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_shift_mode
estimate_parasitics -placement
write_timing_report $::env(RESULTS_DIR)/timing_tree.rpt "after the clock tree, before repair, placement parasitics"

# setup repair at both corners in both modes
# Removing buffers can take a port's own buffer and leave an inverter at the
# pin (ahb_haddr[6] at 90 MHz), so none are removed after placement either.
# Hold is repaired here only at the ends that miss the margin, since the
# repair on these estimates padded ends that the routed wires leave with
# room (release 1.4: a settings bit kept 0.236 ns); the route stage repairs
# again on global routes, and the ECO stage takes out on the routed wires
# every chain that is not needed.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal
repair_hold $::env(HOLD_MARGIN)

# scan_en and test_mode trees again
# Both modes hold these ports by case analysis, so repair leaves their nets
# alone, yet the clock gates that they enable have moved since placement
# and sign-off still judges their slew. The case is lifted in both modes
# while design rules are repaired.
set test_ports [get_ports {scan_en test_mode}]
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis $test_ports
}
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin 20 -cap_margin 20
set_mode shift
set_case_analysis 1 $test_ports
set_mode func
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose

# clock trunks of both clocks
# Every clock net from a pin to the last buffer level: nets that drive only
# clock buffers and gates. Their cells stay where they are from here on, so
# that the trunk guides below still hold at routing.
set clock_cell {__(clkbuf|clkdlybuf4s[0-9]+|sdlclkp)_[0-9]+$}
set trunk_route_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driven 0
  set loads 0
  set trunk 1
  foreach iterm [$net getITerms] {
    set clock_master [regexp $clock_cell [[[$iterm getInst] getMaster] getName]]
    if {[$iterm isOutputSignal]} {
      set driven $clock_master
    } elseif {!$clock_master || [[$iterm getMTerm] getName] ni {A CLK}} {
      set trunk 0
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {clk_core hclk}} {
      set driven 1
    }
  }
  if {$driven && $trunk && $loads > 0} {
    lappend trunk_route_nets [$net getName]
    foreach iterm [$net getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}
puts "clock trunks: [llength $trunk_route_nets] nets"

# reports
estimate_parasitics -placement
report_design_area
write_timing_report $::env(RESULTS_DIR)/timing.rpt "after the clock tree and repair, placement parasitics"

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def

# trunk guides
# Under congestion the global router gives up the clock layer range, so the
# trunks are routed here alone, where far more of their wire keeps to met3
# and met4. Routing puts these guides in place of its own for the same nets.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_nets_to_route $trunk_route_nets
global_route -guide_file $::env(RESULTS_DIR)/trunk.guide
