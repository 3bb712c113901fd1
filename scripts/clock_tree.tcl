# Clock tree figures of one mode at one corner against the specification's limits
set mode $::env(MODE)
set corner $::env(CORNER)
set max_insertion 3.5
set max_skew 0.6
set max_mean_offset 0.6
set max_port_offset 0.4

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob build/views/*.lib] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set sdc constraints/kimberlite_$mode.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set sdc $::env(CLOCK_SDC)
}
read_sdc $sdc

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set_propagated_clock [all_clocks]
puts "clock_tree: $mode $corner, [file tail $::env(CLOCK_ODB)], parasitics $parasitics"

set failures 0
proc fail {text} {
  global failures
  puts "FAIL clock_tree: $text"
  incr failures
}

# Slew limits of the SDC that cover the clock paths: the design-wide one and
# any -clock_path limit, by clock ("*" for every clock). A limit that is not
# a plain number cannot be read here, so it stops the check.
set design_slew_limit ""
set clock_slew_limits {}
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*set_max_transition\s+(\S+)} $line -> value]} continue
  if {![string is double -strict $value]} {
    fail "$mode $corner: cannot read the limit in '[string trim $line]'"
    continue
  }
  if {[string first -clock_path $line] >= 0} {
    if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
      foreach name $names {
        dict set clock_slew_limits $name $value
      }
    } else {
      dict set clock_slew_limits * $value
    }
  } elseif {[string first current_design $line] >= 0} {
    set design_slew_limit $value
  }
}
close $file

# Sinks of each clock: register and SRAM clock pins, by the late arrival of
# the rising edge with the SDC's derates
set clocks [lmap clock [all_clocks] {get_name $clock}]
set sinks {}
set arrivals {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    dict set sinks $clock [get_full_name $pin] $arrival
    dict lappend arrivals $clock $arrival
  }
}

# Registers that capture from or launch to a port of their clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_property $path_end endpoint]
  if {[get_property $path_end startpoint_clock] eq "" || [string first / [get_full_name $end]] < 0} continue
  foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
    if {[get_property $pin is_register_clock]} {
      dict set port_registers [get_full_name $pin] [get_full_name [get_property $path_end startpoint]]
    }
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $path_end startpoint]
  if {[get_property $path_end startpoint_clock] ne "" && [get_property $start is_register_clock]} {
    dict set port_registers [get_full_name $start] [get_full_name [get_property $path_end endpoint]]
  }
}

# Clock-tree pins: every pin on the nets from the sinks back to the clock
# port, through buffers, inverters and gates. A buffer's input is no clock
# pin to the timer, so the walk follows every input that carries a clock.
set tree_pins {}
set tree_buffers 0
set tree_gates 0
set nets {}
set queue {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [get_nets -of_objects $pin]
    if {![dict exists $nets [get_full_name $net]]} {
      dict set nets [get_full_name $net] 1
      lappend queue $net
    }
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach clock [get_property $pin clocks] {
      dict lappend tree_pins [get_name $clock] $pin
    }
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|bufinv)} [get_property $cell ref_name]]} {
      incr tree_buffers
    } elseif {[regexp {__s?dlclkp} [get_property $cell ref_name]]} {
      incr tree_gates
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]] == 0} continue
      set next [get_nets -of_objects $input]
      if {![dict exists $nets [get_full_name $next]]} {
        dict set nets [get_full_name $next] 1
        lappend queue $next
      }
    }
  }
}

# One table for each clock
set means {}
foreach clock $clocks {
  set values [dict get $arrivals $clock]
  dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach clock $clocks {
  set values [dict get $arrivals $clock]
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [dict get $means $clock]
  set skew [expr {$high - $low}]
  set earliest ""
  set latest ""
  dict for {pin arrival} [dict get $sinks $clock] {
    if {$arrival == $low} {
      set earliest $pin
    }
    if {$arrival == $high} {
      set latest $pin
    }
  }

  set offset 0.0
  set offset_clock ""
  foreach other $clocks {
    if {$other eq $clock} continue
    set difference [expr {abs($mean - [dict get $means $other])}]
    if {$difference >= $offset} {
      set offset $difference
      set offset_clock $other
    }
  }

  set port_count 0
  set port_worst 0.0
  set port_worst_pin ""
  dict for {pin partner} $port_registers {
    if {![dict exists $sinks $clock $pin]} continue
    incr port_count
    set difference [expr {[dict get $sinks $clock $pin] - $mean}]
    if {abs($difference) >= abs($port_worst)} {
      set port_worst $difference
      set port_worst_pin "$pin ($partner)"
    }
  }

  set slew_limit $design_slew_limit
  foreach key [list $clock *] {
    if {[dict exists $clock_slew_limits $key]} {
      set value [dict get $clock_slew_limits $key]
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  set tree_count 0
  set slew_over 0
  set slew_worst 0.0
  set slew_worst_pin ""
  if {[dict exists $tree_pins $clock]} {
    foreach pin [lsort -unique [dict get $tree_pins $clock]] {
      incr tree_count
      set slew [get_property $pin slew_max]
      if {$slew_limit ne "" && $slew > $slew_limit} {
        incr slew_over
      }
      if {$slew >= $slew_worst} {
        set slew_worst $slew
        set slew_worst_pin [get_full_name $pin]
      }
    }
  }
  if {$slew_over > 0} {
    append slew_worst_pin ", $slew_over pins over"
  }

  puts ""
  puts "$clock, mode $mode, corner $corner: $count sinks, $tree_count clock-tree pins"
  puts [format "  %-22s %9s %9s  %-6s %s" figure ns limit result where]
  set rows [list \
    [list "insertion, earliest" $low "" $earliest] \
    [list "insertion, mean" $mean "" ""] \
    [list "insertion, latest" $high $max_insertion $latest] \
    [list "skew" $skew $max_skew ""] \
    [list "mean against $offset_clock" $offset $max_mean_offset ""] \
    [list "port registers ($port_count)" $port_worst $max_port_offset $port_worst_pin]]
  lappend rows [list "clock-tree slew" $slew_worst $slew_limit $slew_worst_pin]
  foreach row $rows {
    lassign $row figure value limit where
    if {$limit eq ""} {
      set result ""
    } elseif {abs($value) <= $limit} {
      set result pass
    } else {
      set result FAIL
      fail [format "%s %s %s: %s %.3f ns over the limit of %s ns" $clock $mode $corner $figure $value $limit]
    }
    puts [format "  %-22s %9.3f %9s  %-6s %s" $figure $value $limit $result $where]
  }
  if {$port_count == 0} {
    fail "$clock $mode $corner: no register on a port path was found"
  }
  if {$slew_limit eq ""} {
    fail "$clock $mode $corner: the SDC sets no max transition for the clock tree"
  }
}

# A database from before the tree has only bare clock nets
puts ""
puts "clock_tree: $tree_buffers clock buffers and inverters, $tree_gates clock gates, [dict size $nets] nets"
if {$tree_buffers == 0} {
  fail "$mode $corner: [file tail $::env(CLOCK_ODB)] has no clock buffers, so the tree is not built"
}

if {$failures > 0} {
  exit 1
}
puts "clock_tree: $mode $corner pass"
