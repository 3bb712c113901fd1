# Clock tree queries and delay stages, shared by the balance after the tree
# and the closure after routing
proc tree_cell {inst} {
  expr {![[$inst getMaster] isBlock] && [regexp {__(clkbuf|sdlclkp|buf)_} [[$inst getMaster] getName]]}
}

# Leaves below a net as {leaf_driver {sink_pin ...}}
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set output [$net getFirstOutput]
    set driver [expr {$output eq "NULL" ? "" : [[$output getInst] getName]}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        continue
      }
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict lappend leaves $driver "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $leaves
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc mean {values} {
  expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc leaf_arrivals {leaves} {
  set arrivals {}
  dict for {leaf pins} $leaves {
    dict set arrivals $leaf [mean [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  }
  return $arrivals
}

proc add_delays {inst pin count name} {
  set box [$inst getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $::delay_cell -load_pins [list [$inst getName]/$pin] -location $location -buffer_name $name
    incr ::delay_count
  }
}

proc clock_input {inst} {
  expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}
}
