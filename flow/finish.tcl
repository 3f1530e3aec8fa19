source [file join [file dirname [info script]] report.tcl]
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_shift_mode
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] rules.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# padding sites
# The site on each side of a padded cell may hold only fill without
# devices, so it gets a fill_1 before the decap cells go in.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
dict for {y spans} $taken {
  dict set taken $y [lsort -integer -index 0 $spans]
}

proc site_free {y x0 x1} {
  global rows taken
  set in_row 0
  if {[dict exists $rows $y]} {
    foreach row [dict get $rows $y] {
      if {$x0 >= [lindex $row 0] && $x1 <= [lindex $row 1]} {
        set in_row 1
      }
    }
  }
  if {!$in_row} {
    return 0
  }
  if {![dict exists $taken $y]} {
    return 1
  }
  set spans [dict get $taken $y]
  set index [lsearch -bisect -integer -index 0 $spans [expr {$x1 - 1}]]
  for {set i [expr {max(0, $index - 1)}]} {$i <= $index && $i < [llength $spans]} {incr i} {
    lassign [lindex $spans $i] left right
    if {$left < $x1 && $right > $x0} {
      return 0
    }
  }
  return 1
}

set fill_master [[ord::get_db] findMaster $::env(PADDING_FILL_CELL)]
set site_width [$fill_master getWidth]
set padding_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $padded} {
    continue
  }
  set box [$inst getBBox]
  foreach x0 [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
    set y [$box yMin]
    if {![site_free $y $x0 [expr {$x0 + $site_width}]]} {
      continue
    }
    set fill [odb::dbInst_create $block $fill_master PADDING_FILL_$padding_fill]
    $fill setOrient [lindex [dict get $rows $y] 0 2]
    $fill setLocation $x0 $y
    $fill setPlacementStatus PLACED
    dict lappend taken $y [list $x0 [expr {$x0 + $site_width}]]
    dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
    incr padding_fill
  }
}
puts "padding sites: $padding_fill fill cells"

# decap and fill
# Decap cells take the gaps that they fit, fill cells the rest.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(RESULTS_DIR)/drc.rpt

# final database, netlist, constraints and abstract
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
write_sdc $::env(RESULTS_DIR)/$::env(DESIGN_NAME).sdc
write_abstract_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# parasitics for each view corner
foreach {corner rules} [list ss_100C_1v60 $::env(RCX_RULES_MAX) tt_025C_1v80 $::env(RCX_RULES_NOM) \
    ff_n40C_1v95 $::env(RCX_RULES_MIN)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
foreach scene {slow fast} corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $scene $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef
  read_spef -corner shift_$scene $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
write_timing_report $::env(RESULTS_DIR)/timing.rpt "final database with fill, extracted parasitics"
