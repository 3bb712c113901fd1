# Last repair on the closure layout, as an ECO on its routing
#
# The closure routes every signal net again, and the new routes leave a few
# nets over the slew limit that were within it before (detours beside the
# SRAM edges). Here only the cells that a miss needs change: drivers of pins
# near the slew limit are sized up until the closure's extracted wires allow
# it, or get a buffer where they have no larger size or are registers, and
# setup and hold are repaired by sizing, with hold buffers where needed.
# Registers keep their size, so that no clock net is routed again. The
# other cells stay locked and every other net keeps its wires; the changed
# nets are routed again incrementally, with the flow's antenna rounds after.
#
# The stage runs four times, each pass from the layout and extraction of the
# one before: a pass's own new routes can move a path by 0.1 ns (D1's read
# address, -0.074 ns after a first pass that had sized it to +0.024 ns). The
# last pass also trims the core clock's latest sinks (flow/clock_trim.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[info exists ::env(KML_REPAIR_SOURCE)] ? $::env(KML_REPAIR_SOURCE) : "closure"}]
if {$source eq "closure"} {
  load_design ../closure/6_final.odb ../closure/6_1_fill.sdc
  set source_spef closure
} else {
  load_design ../$source/6_1_fill.odb ../$source/6_1_fill.sdc
  set source_spef repair
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(KML_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(KML_FLOW)/closure_procs.tcl

# The closure (or the first pass) extracted this database after writing
# it, with sign-off's decks. No extraction runs here ahead of write_db,
# since it drops the router's minimum-area patches.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../$source/${source_spef}_$corner.spef
}
report_state repair "before"
report_loop repair "before"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(KML_FLOW)/route_global.tcl
remove_fillers
global_route -start_incremental -resistance_aware

# Clock insertion, in the last pass only
set trimmed_nets {}
if {[info exists ::env(KML_CLOCK_TRIM)]} {
  source $::env(KML_FLOW)/clock_trim.tcl
}

# Slew: the driver of every pin within 15% of the limit steps up in size
# until its net's pins are within that, or no larger size is left. Sizing
# keeps the net, so its extracted wire still applies. Registers are not
# sized: a sized register's clock net is routed again, and in a trial on
# the 757dc97 closure two such leaf nets came out with 183 ps of slew at the
# typical corner's clock pins (limit 150 ps). They get a buffer below.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc worst_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set target 0.85
set_max_transition $target [current_design]
set drivers [limit_drivers $::env(REPORTS_DIR)/repair_limits.rpt]
set resized 0
set short 0
dict for {inst net} $drivers {
  set start [[$inst getMaster] getName]
  while {[$inst findITerm CLK] eq "NULL" && [worst_slew $net] > $target} {
    set next [stronger [[$inst getMaster] getName]]
    if {$next eq ""} break
    $inst swapMaster [[ord::get_db] findMaster $next]
  }
  if {[[$inst getMaster] getName] ne $start} {
    incr resized
  }
  if {[worst_slew $net] > $target} {
    incr short
  }
}
utl::report "Repair: [dict size $drivers] drivers near the slew limit, $resized sized up, $short still over [format %.2f $target] ns"

# A register, or a driver at its largest size, whose net is still over the
# target gets a buf_16 that takes all its loads, where its setup slack can pay
# for the buffer (0.3 ns) or its net is over the limit itself. Where the
# loads' centre stands more than 150 um from the driver, the buffer goes
# half way, as a repeater, and each of the two nets is given half the old
# wire; otherwise it stands beside the driver. In the release build's
# closure (abec265 on the routed base of 508535c) the driver of the
# deframer's pipeline enable, an o21ai_4, drove 0.26 pF of a route that
# detoured up the deframer channel to a load 240 um away (2.68 ns of slew,
# -0.595 ns), and a buf_16 beside it left the same wire to drive (-0.716 ns).
# On the closure of the 757dc97 base the buffered drivers were the input
# stage's channel registers (sdfxtp_4), whose outputs cross to the channel
# table with 0.22 to 0.24 pF, and four mux4_4 in the channel table. The new net has no extracted wire in
# this session, so it is given the old net's wire capacitance as a load, and
# the setup repair below sees what the buffer costs. Without that, a buffer
# on the core reset's distribution (slack -0.03 ns) looked free here and
# cost 0.17 ns once routed.
set buffered 0
dict for {inst net} $drivers {
  set slew [worst_slew $net]
  if {$slew <= $target} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} continue
  set slack [get_property [get_pins -of_objects $net -filter "direction==output"] slack_max]
  if {$slack < 0.3 && $slew <= 1.0} continue
  set wire [expr {[[lindex $net 0] capacitance [sta::cmd_scene] max] - [[lindex $net 0] pin_capacitance [sta::cmd_scene] max]}]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  lassign [centre [$output getBBox]] dx dy
  set lx 0
  set ly 0
  foreach load $loads {
    lassign [centre [[sta::sta_to_db_pin $load] getBBox]] px py
    set lx [expr {$lx + $px / double([llength $loads])}]
    set ly [expr {$ly + $py / double([llength $loads])}]
  }
  set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / 1000.0}]
  if {$distance > 150} {
    set bx [expr {($dx + $lx) / 2000.0}]
    set by [expr {($dy + $ly) / 2000.0}]
    set share 0.5
    set place "half way to its loads"
  } else {
    set bx [expr {$dx / 1000.0}]
    set by [expr {$dy / 1000.0}]
    set share 1.0
    set place "beside it"
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -buffer_name slew_buffer -load_pins $loads -location [list $bx $by]
  set_load [expr {$share * $wire * 1e12}] [get_nets -of_objects [lindex $loads 0]]
  if {$share < 1.0} {
    set_load [expr {$share * $wire * 1e12}] [lindex $net 0]
  }
  utl::report [format "Repair: %s (slack %.3f ns, slew %.2f ns, loads %.0f um away) gets a buffer %s" \
    [$inst getName] $slack $slew $distance $place]
  incr buffered
}
set_max_transition 1.0 [current_design]
utl::report "Repair: $buffered registers or drivers at their largest size get a buffer"

# Clock nets over 0.95 ns of slew: the top wires of the unit gates beside
# the clock pin cross the die to their first level (up to about 2 mm, the
# injector's rule unit from a clkbuf_16 at the west edge), and once routed
# in detail eight level-one inputs of the rule unit and eight of the tracker
# read 1.03 to 1.08 ns at the slow corner (third repair pass on the release
# build's closure), against 0.76 ns on the global route. Their drivers are
# at their largest size, so each such net gets a clkbuf_16 half way to its
# loads' centre, which halves the wire that each buffer drives. Its sinks'
# arrival moves by the buffer's delay less what the shorter wires save.
set clock_buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  set sta_net [get_nets -quiet -of_objects [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  if {[llength $sta_net] != 1} continue
  set slew [worst_slew $sta_net]
  if {$slew <= 0.95} continue
  set loads [get_pins -of_objects $sta_net -filter "direction==input"]
  lassign [centre [$driver getBBox]] dx dy
  set lx 0
  set ly 0
  foreach load $loads {
    lassign [centre [[sta::sta_to_db_pin $load] getBBox]] px py
    set lx [expr {$lx + $px / double([llength $loads])}]
    set ly [expr {$ly + $py / double([llength $loads])}]
  }
  set wire [expr {[[lindex $sta_net 0] capacitance [sta::cmd_scene] max] - [[lindex $sta_net 0] pin_capacitance [sta::cmd_scene] max]}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clock_repeater -load_pins $loads \
    -location [list [expr {($dx + $lx) / 2000.0}] [expr {($dy + $ly) / 2000.0}]]
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  set_load [expr {0.5 * $wire * 1e12}] [get_nets -of_objects [lindex $loads 0]]
  set_load [expr {0.5 * $wire * 1e12}] [lindex $sta_net 0]
  utl::report [format "Repair: clock net %s (slew %.2f ns, %d loads %.0f um away) gets a clkbuf_16 half way" \
    [$net getName] $slew [llength $loads] [expr {(abs($lx - $dx) + abs($ly - $dy)) / 1000.0}]]
  incr clock_buffered
}
utl::report "Repair: $clock_buffered clock nets get a clock buffer half way"

# Setup by sizing and pin swaps only, with the registers held, then hold
# (the hold repair only inserts buffers, and it cannot on a held driver)
set registers [lmap inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  set inst
}]
foreach inst $registers {
  $inst setDoNotTouch 1
}
loop_margin 0.6
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
loop_margin 0.0
foreach inst $registers {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.03
report_state repair "before routing"

# The pass's edits placed, routed, written and extracted: only new and
# resized cells move (against the names and masters in before), and their
# nets and the nets that the clock trim joined are routed again
proc finish_pass {before trimmed_nets} {
  global block
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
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

  # The changed cells' nets are routed again, and the nets that the clock
  # trim joined. The trim keeps their names, since a later removal in the
  # same chain can destroy a net that an earlier one kept.
  set nets {}
  foreach name [lsort -unique $trimmed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  # Nets under a non-default rule (the clock trunk rule, flow/clock_ndr.tcl)
  # are routed again whole, from their guides, as the closure routes them.
  # Left with their wires, they were reworked in part by the first pass's
  # detailed route in the ninth release run, which left 228 of them open
  # (their loads unconnected in the extraction) with no router violation.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::report "Repair: [llength $changed] new or resized cells, [llength $nets] nets routed again"
  global_route -end_incremental -allow_congestion -resistance_aware
  set route_args [list -output_drc $::env(REPORTS_DIR)/repair_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args

  # Antenna rounds on the new wires, as in the closure. The antenna repair's
  # own incremental route may pass through GCells that the repair's route left
  # congested; without -allow_congestion it marks those guides congested and
  # the detailed route stops on them (DRT-0352, in the first pass of the
  # release build on abec265).
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    utl::report "Repair: antenna round $round"
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  # The wire loads given to the new buffers' nets above stay out of the
  # written constraints. A net's set_load takes precedence over its
  # parasitics in OpenSTA, so with them the next pass, the change order and
  # the final report would time those nets with the estimate and not their
  # extracted wires. In the second pass on the release build's closure the
  # channel register u_deframer/input_channel[7] drove 0.45 pF once
  # extracted and read 0.10 pF from the first pass's set_load, so it was
  # left alone at -0.39 ns.
  set sdc [open $::env(RESULTS_DIR)/6_1_fill.sdc]
  set lines [split [read $sdc] "\n"]
  close $sdc
  set kept [lsearch -all -inline -not -regexp $lines {^set_load .*\[get_nets }]
  utl::report "Repair: [expr {[llength $lines] - [llength $kept]}] net loads left out of the written constraints"
  set sdc [open $::env(RESULTS_DIR)/6_1_fill.sdc w]
  puts -nonewline $sdc [join $kept "\n"]
  close $sdc

  # Extraction for the next pass and the report, which runs in a session of
  # its own for the same reason (flow/repair_report.tcl)
  extract repair
}

finish_pass $before $trimmed_nets

# The trim's edits, timed. The trim itself times the nets that it joins on
# their placement estimate, so its last figure is not what the route gives
# (3.414 ns in the pass against 3.467 ns routed on release 1.1). The pass's
# extraction above carries every edit: while a core sink is still later on
# it than the trim's target and a tolerance, the trim runs again on that
# extraction, hold is repaired, and the edits are routed and extracted
# again, for at most two more rounds. The trim stops only on a figure read
# from the extraction of its own edits, which the pass reports.
if {[info exists ::env(KML_CLOCK_TRIM)]} {
  set trim_tolerance 0.03
  set sinks [all_registers -clock [get_clocks core_clk] -clock_pins]
  for {set check 0} {1} {incr check} {
    set latest 0
    set worst ""
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $latest} {
        set latest $arrival
        set worst [get_full_name $pin]
      }
    }
    utl::report [format "Clock trim: latest sink %.3f ns (%s) on the extraction of routed round %d (target %.2f ns, tolerance %.2f ns)" \
      $latest $worst $check $trim_target $trim_tolerance]
    if {$latest <= $trim_target + $trim_tolerance} break
    if {$check >= 2} {
      utl::report "Clock trim: still over the target after two routed rounds; the own clock-tree check judges the layout"
      break
    }
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental -resistance_aware
    set trimmed_nets {}
    source $::env(KML_FLOW)/clock_trim.tcl
    repair_timing -hold -hold_margin 0.03
    report_state repair "trim round [expr {$check + 1}] before routing"
    finish_pass $before $trimmed_nets
  }
}
