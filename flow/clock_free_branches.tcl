# Branches for registers and SRAM clock pins that hang on the trunk itself
#
# A small clock buffer stands in for the gate, so these sinks see the same
# depth as the gated ones.
set free 0
foreach inst [get_cells -hierarchical clkbuf_*] {
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/X]]
  set sinks {}
  foreach sink [branch_sinks $net] {
    set ref [get_property [get_cells -of_objects [lindex $sink 0]] ref_name]
    if {![regexp {__(sdlclkp|clkbuf)_} $ref]} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] == 0} continue
  regsub -all {[^A-Za-z0-9]+} [get_full_name $inst] _ name
  set count 0
  foreach group [leaf_groups $sinks] {
    set location [centre $group]
    set input [build_branch $group clock_free_${name}_$count $location]
    set input [add_buffer $::stand_in_cell [list $input] $location clock_free_${name}_${count}_gate]
    # The trunk hangs some sinks one level above its leaves
    if {![string match *leaf* $name]} {
      add_buffer $::branch_cell [list $input] $location clock_free_${name}_${count}_level
    }
    incr count
    incr free
  }
}
utl::report "Clock branches: $free without a gate"
