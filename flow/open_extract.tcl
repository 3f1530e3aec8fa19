# parasitics of a routed layout as sign-off reads them
# The router's own extraction and the open extractor that sign-off runs
# read hold differently on the same wires (Release 1.5 record: up to
# 0.042 ns less hold slack at ff at sign-off, and 0.005 ns more on others),
# so the hold buffers that sign-off's parasitics would not need can't be
# found on the router's. This script reads the layout's DEF in the open
# tool and extracts it with the kit's rules and the kit's cut resistances.
#
# EXTRACT_LEFS     technology, cell and macro LEFs
# EXTRACT_DEF      the routed layout
# EXTRACT_CUTS     the kit's typical resistance parameters (SPICE), which
#                  give each cut layer's ohms a cut
# EXTRACT_CORNER   the corner's name and its rules file; one corner a
#                  session, as sign-off extracts
# EXTRACT_SPEF     the parasitics written
# EXTRACT_ODB      the database as read, for the timing scripts (optional)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
if {[info exists ::env(EXTRACT_ODB)] && $::env(EXTRACT_ODB) ne ""} {
  write_db $::env(EXTRACT_ODB)
}

set channel [open $::env(EXTRACT_CUTS) r]
set parameters [read $channel]
close $channel
foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
  if {![regexp "\\m$parameter=(\[0-9.eE+-\]+)" $parameters -> ohms]} {
    error "no parameter $parameter in $::env(EXTRACT_CUTS)"
  }
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  puts "cut layer $layer: $ohms ohms a cut"
}
lassign $::env(EXTRACT_CORNER) corner rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
