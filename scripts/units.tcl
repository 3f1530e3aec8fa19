# names of units and registers from instance names, for the timing and
# hold-buffer reports

# the unit of an instance: its first name part, with any index as [*]
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set parts [split $name .]
  if {[llength $parts] > 1} {
    regsub {\[[0-9]+\]} [lindex $parts 0] {[*]} unit
    return $unit
  }
  return top
}

# a register's name without its pin, its cell suffix and its bit indices
proc register_of {name} {
  set name [string map {\\ {}} $name]
  regsub {/[A-Z0-9_]+$} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}
