# Stage table of a clock tree: the clock path of the earliest and the latest
# sink of each clock, stage by stage (cell, fanout, load, input slew, delay),
# at one corner in one mode, with extracted parasitics where given.
# Inputs as scripts/clock_tree.tcl: MODE, CORNER, CLOCK_ODB, CLOCK_SPEF.
set mode $::env(MODE)
set corner $::env(CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob build/views/*.lib] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_sdc constraints/kimberlite_$mode.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} elseif {[info exists ::env(CLOCK_GRT)] && $::env(CLOCK_GRT) ne ""} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  read_guides $::env(CLOCK_GRT)
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  source flow/clock_parasitics.tcl
  set parasitics "estimated from placement (met3)"
}
set_propagated_clock [all_clocks]
puts "clock_stages: $mode $corner, [file tail $::env(CLOCK_ODB)], parasitics $parasitics"

# Walk from a sink back to the clock port: one row per driving cell
proc stages {sink} {
  set rows {}
  set pin [get_pins $sink]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach p [get_pins -quiet -of_objects $net] {
      if {[get_property $p direction] eq "output"} { set driver $p }
    }
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach p [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $p clocks]] > 0} { set input $p; break }
    }
    if {$input eq ""} break
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set load [$net capacitance [sta::cmd_scene] max]
    set delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set wire [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    lappend rows [list [get_full_name $cell] [get_property $cell ref_name] $fanout $load \
      [get_property $input slew_max] $delay $wire [get_property $driver arrival_max_rise]]
    set pin $input
  }
  return [lreverse $rows]
}

# Root cell of a sink: the first cell below the port (a unit gate or a
# stand-in), found by walking back net by net
proc root_cell {pin} {
  set root ""
  while {1} {
    set driver ""
    foreach p [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $p direction] eq "output"} { set driver $p }
    }
    if {$driver eq ""} { return $root }
    set cell [get_cells -of_objects $driver]
    set root [get_full_name $cell]
    set pin ""
    foreach p [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $p clocks]] > 0} { set pin $p; break }
    }
    if {$pin eq ""} { return $root }
  }
}

set by_unit [expr {[info exists ::env(CLOCK_UNITS)] && $::env(CLOCK_UNITS)}]
foreach clock [all_clocks] {
  set low ""; set high ""
  set units {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set a [get_property $pin arrival_max_rise]
    if {$low eq "" || $a < [lindex $low 1]} { set low [list [get_full_name $pin] $a] }
    if {$high eq "" || $a > [lindex $high 1]} { set high [list [get_full_name $pin] $a] }
    if {$by_unit} {
      set unit [root_cell $pin]
      if {![dict exists $units $unit] || $a > [lindex [dict get $units $unit] 1]} {
        dict set units $unit [list [get_full_name $pin] $a]
      }
    }
  }
  set reports [list latest $high earliest $low]
  dict for {unit sink} $units {
    lappend reports "latest below $unit" $sink
  }
  foreach {label sink} $reports {
    puts ""
    puts [format "%s %s sink %s at %.3f ns" [get_name $clock] $label {*}$sink]
    puts [format "  %-58s %-12s %4s %8s %6s %6s %6s %7s" stage cell fo "load/fF" slew_in delay wire arrival]
    foreach row [stages [lindex $sink 0]] {
      lassign $row name ref fanout load slew delay wire arrival
      regsub {sky130_fd_sc_hd__} $ref {} ref
      puts [format "  %-58s %-12s %4d %8.1f %6.3f %6.3f %6.3f %7.3f" [string range $name end-57 end] $ref $fanout [expr {$load * 1e15}] $slew $delay $wire $arrival]
    }
  }
}
