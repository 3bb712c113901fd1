# Last repair on the routed database, timed with extracted parasitics
#
# The routed base is read with the flow's corners and extracted. The clock
# leaves are rebalanced, SRAM inputs over the antenna ratio get a buffer, and
# slew, capacitance, setup and hold are repaired. Unchanged cells are locked
# during legalization, so only new and resized cells move, and every signal
# net is then routed again, globally and in detail. The result is
# written as the fill stage of this variant, so that the flow's final report
# and GDS steps finish it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets from the built tree, as at the tree stage
set ::clock_tree_built 1
source $::env(KML_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extraction as at sign-off: the kit's maximum and minimum rule decks for
# the slow and fast corners, with the via resistances of the kit's
# documentation in place of the flow's. The flow's values are put back, so
# the database written at the end is unchanged. Extraction rewrites every
# wire in order and drops the router's minimum-area patches, so it must
# never run ahead of write_db.
proc extract {} {
  set tech [ord::get_db_tech]
  set cuts {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
  set flow_cuts {}
  dict for {layer ohms} $cuts {
    dict set flow_cuts $layer [[$tech findLayer $layer] getResistance]
  }
  foreach {corner rules} {slow max fast min} {
    dict for {layer ohms} $cuts {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/closure_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/closure_$corner.spef
  }
  dict for {layer ohms} $flow_cuts {
    [$tech findLayer $layer] setResistance $ohms
  }
}

proc report_state {label} {
  puts [format "closure %s: setup %.3f ns, hold %.3f ns, slew violations %d, capacitance violations %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

extract
report_state "before repair"

# Cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Port nets keep their wires: the router reads a changed port net's guide as
# a slanted wire to the pin (DRT-1010)
foreach port [concat [all_inputs] [all_outputs]] {
  set_dont_touch [get_nets [get_name $port]]
}

source $::env(KML_FLOW)/route_global.tcl
remove_fillers

# Clock arrivals rebalanced with the extracted parasitics at the slow
# corner, first the units' top wires, then the leaves. One that is more than
# 0.15 ns late against the median loses a delay stage in front of it for
# each 0.3 ns, as far as it has any, and an early one gets up to two. The
# tree stage balanced on estimates, which left 1.1 ns of skew once routed.
source $::env(KML_FLOW)/clock_procs.tcl
set ::delay_cell sky130_fd_sc_hd__clkbuf_1
set ::delay_count 0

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

proc top_arrivals {port} {
  set block [ord::get_db_block]
  set port_leaves [tree_leaves [[$block findBTerm $port] getNet]]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![string match *clock_*_top_* [$inst getName]]} continue
    set leaves [tree_leaves [[$inst findITerm X] getNet]]
    if {![dict exists $port_leaves [lindex [dict keys $leaves] 0]]} continue
    set pins [concat {*}[dict values $leaves]]
    dict set arrivals [$inst getName] [mean [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  }
  return $arrivals
}

proc rebalance {port level} {
  set block [ord::get_db_block]
  if {$level eq "top"} {
    set arrivals [top_arrivals $port]
  } else {
    set arrivals [leaf_arrivals [tree_leaves [[$block findBTerm $port] getNet]]]
  }
  set target [percentile [dict values $arrivals] 0.5]
  set removed {}
  set added 0
  dict for {name arrival} $arrivals {
    set inst [$block findInst $name]
    set pin [expr {$level eq "top" ? "A" : [clock_input $inst]}]
    if {$arrival > $target + 0.15} {
      set chain [delay_chain $inst $pin]
      set count [expr {min([llength $chain], int(($arrival - $target) / 0.3 + 0.5))}]
      lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
    } elseif {$arrival < $target - 0.15} {
      add_delays $inst $pin [expr {min(2, int(($target - $arrival) / 0.3 + 0.5))}] clock_delay_closure
      incr added
    }
  }
  # remove_buffers with no names would strip every buffer
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  utl::report [format "Closure: %s %s wires against a median of %.3f ns, %d delay stages removed, %d wires delayed" \
    $port $level $target [llength $removed] $added]
}

foreach port {clk aclk} {
  rebalance $port top
  rebalance $port leaf
}

# SRAM inputs still over the antenna ratio after the router's repair: a
# buffer beside the pin leaves the macro's own net short, and the long wire
# then ends at a cell that the antenna repair can protect with a diode
proc sram_antenna_pins {path} {
  check_antennas -report_file $path
  set report [open $path]
  set pin ""
  set pins {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      set block_pin [[[ord::get_db] findMaster $master] isBlock]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $block_pin && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $report
  return $pins
}

set sram_pins [sram_antenna_pins $::env(REPORTS_DIR)/closure_antennas_start.log]
foreach pin $sram_pins {
  set iterm [$block findITerm $pin]
  set box [$iterm getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $pin] -buffer_name antenna_buffer \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
utl::report "Closure: [llength $sram_pins] SRAM inputs over the antenna ratio get a buffer"

# Slew and capacitance: the driver of every pin within 20% of the slew limit
# or over its capacitance limit is sized up, a few rounds. A net that a new
# buffer makes has no extracted parasitics in this session, and repair_design
# placed clkbuf_1 repeaters on 500 um nets as if their wires were free
# (5.9 ns of slew once routed).
proc stronger {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  foreach next {2 4 6 8 12 16} {
    if {$next <= $size} continue
    set name $stem$next
    if {[llength [get_lib_cells -quiet */$name]] == 0} continue
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      return $name
    }
  }
  return ""
}

proc limit_drivers {} {
  set path $::env(REPORTS_DIR)/closure_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $path
  set drivers {}
  set report [open $path]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    set output [[$iterm getNet] getFirstOutput]
    if {$output ne "NULL" && ![[[$output getInst] getMaster] isBlock] && [$output getInst] ni $drivers} {
      lappend drivers [$output getInst]
    }
  }
  close $report
  return $drivers
}

set_max_transition 0.8 [current_design]
for {set round 0} {$round < 3} {incr round} {
  set drivers [limit_drivers]
  set resized 0
  foreach inst $drivers {
    set next [stronger [[$inst getMaster] getName]]
    if {$next ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $next]
      incr resized
    }
  }
  utl::report "Closure: slew and capacitance round $round, [llength $drivers] drivers, $resized sized up"
  if {$resized == 0} break
}
set_max_transition 1.0 [current_design]

# Setup by sizing and pin swaps only, for the same reason, then hold
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# Only new and resized cells may move. The cells locked here are freed
# again afterwards, but the taps stay locked as the flow left them.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
source $::env(KML_FLOW)/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every signal net is routed again from its guide. Keeping the wires of the
# untouched nets stopped the router on slanted wires (DRT-1010) at nets next
# to the changed cells.
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
utl::report "Closure: [llength $changed] new or resized cells, $nets nets routed again"
# A new global route for every net: an incremental one could not follow
# the delay stages inserted on clock nets (GRT-0703). The port nets are free
# again for the antenna diodes, and the first antenna repair runs on the
# global route, as in the routing stage.
foreach port [concat [all_inputs] [all_outputs]] {
  unset_dont_touch [get_nets [get_name $port]]
}
global_route -allow_congestion -congestion_iterations 30
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# SRAM inputs that still break the rule after routing get two more diodes
# beside the pin, since repair_antennas leaves a net alone once it has a
# diode (GRT-0243). Only the new diodes move in legalization.
proc add_sram_diodes {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    set box [$iterm getBBox]
    foreach side {0 1} {
      set diode [odb::dbInst_create $block $master closure_diode_[incr ::diode_count]]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect [$iterm getNet]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set ::diode_count 0
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  set sram_pins [sram_antenna_pins $::env(REPORTS_DIR)/closure_antennas_$round.log]
  if {[llength $sram_pins] > 0} {
    add_sram_diodes $sram_pins
  }
  utl::report "Closure: antenna round $round, [llength $sram_pins] SRAM inputs get two more diodes"
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/closure_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

extract
report_state "after repair"
