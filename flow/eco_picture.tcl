read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# cells that the ECO added, resized or moved, each marked by a placement
# blockage 20 um wide, so that it shows at the picture's scale; the layout's
# own blockages are left out of the picture
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set half [expr {10 * $dbu}]
set channel [open $::env(ECO_CHANGES_REPORT) r]
set marked 0
while {[gets $channel line] >= 0} {
  if {[regexp {^(added|resized|moved) (\S+)} $line -> kind name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco picture: no cell $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbBlockage_create $block [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr marked
  }
}
close $channel
puts "eco picture: $marked cells marked"

# cells and the marks only, without wires
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/* false} -display_option {Tracks/* false} \
  -display_option {Blockages/Routing false} -display_option {Blockages/Placement true} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE)
