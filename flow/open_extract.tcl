foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
if {[info exists ::env(EXTRACT_ODB)] && $::env(EXTRACT_ODB) ne ""} {
  write_db $::env(EXTRACT_ODB)
}

# cut resistances
# The technology LEF's cut resistances are not the kit's, which sign-off
# takes, so each cut layer gets the kit's typical ohms a cut.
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

# one corner a session
lassign $::env(EXTRACT_CORNER) corner rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
