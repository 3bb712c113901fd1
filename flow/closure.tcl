# Last repair on the routed database, timed with extracted parasitics
#
# The routed base is read with the flow's corners and extracted. The clock
# leaves are rebalanced, delay stages below clock gates with a late enable
# move in front of the gate, SRAM inputs with a distant driver get a buffer
# beside the pin, the antenna diodes of the old routing are removed, and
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

source $::env(KML_FLOW)/closure_procs.tcl

extract closure
report_state closure "before repair"
report_loop closure "before repair"

# Cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The antenna diodes belong to the old routing, which is replaced below, and
# they had piled up over the repair rounds (8,695 in the 757dc97 closure, up
# to 130 on one net). The antenna repair after the new global route adds
# what the new routing needs.
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
utl::report "Closure: $diodes antenna diodes of the routed base removed"

# Port nets keep their wires: the router reads a changed port net's guide as
# a slanted wire to the pin (DRT-1010)
foreach port [concat [all_inputs] [all_outputs]] {
  set_dont_touch [get_nets [get_name $port]]
}

source $::env(KML_FLOW)/route_global.tcl
remove_fillers

# The free branch's buffers (the part of the core tree above no gate)
# keep the tree stage's clkbuf_16. The first tree's closure sized them to
# their extracted load for idle power; on the tree of commit e74b1c7 that
# made two levels of the free branch clkbuf_4 and put its latest sink
# 0.36 ns later (runs record Clock tree).

# Clock arrivals rebalanced with the extracted parasitics at the slow
# corner, first the top wires by their latest leaf, then the leaves. One
# that is more than 0.15 ns late against the median loses a delay stage in
# front of it for each 0.3 ns, as far as it has any, and an early one gets
# up to two.
source $::env(KML_FLOW)/clock_procs.tcl
set ::delay_cell sky130_fd_sc_hd__clkbuf_1
set ::delay_count 0

foreach port {clk aclk} {
  rebalance $port top max 0.5 0.3 2
  rebalance $port leaf mean 0.5 0.3 2
}

# SRAM inputs: a buffer beside the pin leaves the macro's own net short, and
# the long wire then ends at a cell that the antenna repair can protect with
# a diode. The kit's SRAM input pins face away from much of the logic, so a
# driver far from the pin means a long met4 run across the macro, which no
# number of diodes protects once it is longer than about 400 um (the ratio
# limit stops growing with diode area at 11,600). Every SRAM input whose
# driver stands more than 300 um away gets the buffer, as does every one that
# the routed base's wires put over the ratio without diodes. In the 757dc97
# closure, diodes alone left Q1's din0[21] at a ratio of 12,139.6 against
# 10,806.9, with its driver 450 um away on the far side of the macro.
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

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distant_sram_pins {limit_um} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [centre [$iterm getBBox]] px py
      lassign [centre [$driver getBBox]] dx dy
      if {abs($px - $dx) + abs($py - $dy) > $limit_um * 1000} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

set violating [sram_antenna_pins $::env(REPORTS_DIR)/closure_antennas_start.log]
set sram_pins [lsort -unique [concat $violating [distant_sram_pins 300]]]
foreach pin $sram_pins {
  set iterm [$block findITerm $pin]
  lassign [centre [$iterm getBBox]] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $pin] -buffer_name antenna_buffer \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
utl::report "Closure: [llength $sram_pins] SRAM inputs get a buffer, [llength $violating] of them over the antenna ratio"

# Clock gates whose enable misses: a delay stage that stands alone below
# the gate's output moves in front of its clock input. The gate's sinks keep
# their arrival, and the enable gains the stage's delay (about 0.25 ns). In
# the 757dc97 closure the channel table's written gate missed by 0.067 ns
# with one clkbuf_1 below it.
proc shift_gate_delays {margin} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set gate [get_pins -quiet [$inst getName]/GATE]
    if {$gate eq ""} continue
    set slack [get_property $gate slack_max]
    if {$slack eq "" || $slack > $margin} continue
    set chain {}
    set net [[$inst findITerm GCLK] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { set load [$iterm getInst] }
      }
      if {$load eq "" || ![string match *clock_delay_* [$load getName]]} break
      lappend chain [$load getName]
      set net [[$load findITerm X] getNet]
    }
    if {[llength $chain] == 0} continue
    remove_buffers {*}$chain
    add_delays $inst CLK [llength $chain] clock_delay_gate
    utl::report [format "Closure: %s enable slack %.3f ns, %d delay stages moved in front of its clock" \
      [$inst getName] $slack [llength $chain]]
    incr moved
  }
  utl::report "Closure: delay stages moved at $moved clock gates"
}
shift_gate_delays 0.1

# Slew and capacitance: the driver of every pin within 30% of the slew limit
# or over its capacitance limit is sized up, a few rounds. Rerouting moved
# some nets near the SRAM edges by more than 20% (1.43 ns on a channel-table
# register within 0.8 ns before it, in the 757dc97 closure). A net that a new
# buffer makes has no extracted parasitics in this session, and repair_design
# placed clkbuf_1 repeaters on 500 um nets as if their wires were free
# (5.9 ns of slew once routed).
set_max_transition 0.7 [current_design]
for {set round 0} {$round < 4} {incr round} {
  set drivers [dict keys [limit_drivers $::env(REPORTS_DIR)/closure_limits.rpt]]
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
loop_margin 0.6
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
loop_margin 0.0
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
global_route -allow_congestion -congestion_iterations 30 -resistance_aware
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

extract closure
report_state closure "after repair"
report_loop closure "after repair"
