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

proc delay_chain {inst pin} {
  set chain {}
  set net [[$inst findITerm $pin] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match *clock_delay_* [$driver getName]]} break
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc top_arrivals {port statistic} {
  set block [ord::get_db_block]
  set port_leaves [tree_leaves [[$block findBTerm $port] getNet]]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match *clock_*_top_* [$inst getName]]} continue
    set leaves [tree_leaves [[$inst findITerm X] getNet]]
    if {![dict exists $port_leaves [lindex [dict keys $leaves] 0]]} continue
    set pins [concat {*}[dict values $leaves]]
    set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    dict set arrivals [$inst getName] [expr {$statistic eq "max" ? [tcl::mathfunc::max {*}$values] : [mean $values]}]
  }
  return $arrivals
}

# Delay stages moved against a target: the given fraction of the top wires'
# or leaves' arrivals. A wire or leaf more than 0.15 ns late loses one stage
# in front of it for each step of lateness, as far as it has any, and an
# early one gets up to the given number.
proc rebalance {port level statistic fraction step most} {
  set block [ord::get_db_block]
  if {$level eq "top"} {
    set arrivals [top_arrivals $port $statistic]
  } else {
    set arrivals [leaf_arrivals [tree_leaves [[$block findBTerm $port] getNet]]]
  }
  set target [percentile [dict values $arrivals] $fraction]
  set removed {}
  set added 0
  dict for {name arrival} $arrivals {
    set inst [$block findInst $name]
    set pin [expr {$level eq "top" ? "A" : [clock_input $inst]}]
    if {$arrival > $target + 0.15} {
      set chain [delay_chain $inst $pin]
      set count [expr {min([llength $chain], int(($arrival - $target) / $step + 0.5))}]
      lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
    } elseif {$arrival < $target - 0.15} {
      add_delays $inst $pin [expr {min($most, int(($target - $arrival) / $step + 0.5))}] clock_delay_closure
      incr added
    }
  }
  # remove_buffers with no names would strip every buffer
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  utl::report [format "Clock rebalance: %s %s wires against %.3f ns, %d delay stages removed, %d wires delayed" \
    $port $level $target [llength $removed] $added]
}
