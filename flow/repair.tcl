# Last repair on the closure layout, as an ECO on its routing
#
# Only the cells that a miss needs are changed: drivers of pins near the
# slew limit are sized up, setup is repaired by sizing, and SRAM inputs over
# the antenna ratio get diodes. The other cells stay locked and every other
# net keeps its wires; the changed nets are routed again incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../closure/6_final.odb ../closure/6_1_fill.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(KML_FLOW_SDC)
set_propagated_clock [all_clocks]

# The closure extracted this database after writing it, with sign-off's
# decks. No extraction runs here, since it drops the router's minimum-area
# patches.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../closure/closure_$corner.spef
}

proc report_state {label} {
  puts [format "repair %s: setup %.3f ns, hold %.3f ns, slew violations %d, capacitance violations %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(KML_FLOW)/route_global.tcl
remove_fillers
global_route -start_incremental

# Slew: the driver of every pin within 10% of the limit is sized up
proc stronger {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  foreach next {2 4 6 8 12 16} {
    if {$next <= $size || [llength [get_lib_cells -quiet */$stem$next]] == 0} continue
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $stem$next]} {
        set usable 0
      }
    }
    if {$usable} {
      return $stem$next
    }
  }
  return ""
}

set_max_transition 0.9 [current_design]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/repair_limits.rpt
set_max_transition 1.0 [current_design]
set drivers {}
set report [open $::env(REPORTS_DIR)/repair_limits.rpt]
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
set resized 0
foreach inst $drivers {
  set next [stronger [[$inst getMaster] getName]]
  if {$next ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $next]
    incr resized
  }
}
utl::report "Repair: [llength $drivers] drivers near the slew limit, $resized sized up"

# Setup by sizing and pin swaps only
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# SRAM inputs over the antenna ratio: three diodes beside the pin, since
# repair_antennas leaves a net that has a diode alone (GRT-0243)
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

proc add_diodes {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    set box [$iterm getBBox]
    foreach side {0 1 2} {
      set diode [odb::dbInst_create $block $master repair_diode_[incr ::diode_count]]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect [$iterm getNet]
    }
  }
  utl::report "Repair: [llength $pins] SRAM inputs over the antenna ratio get three diodes"
}

set ::diode_count 0
add_diodes [sram_antenna_pins $::env(REPORTS_DIR)/repair_antennas_start.log]

# Only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
source $::env(KML_FLOW)/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The changed cells' nets are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "Repair: [llength $changed] new or resized cells, [llength $nets] nets routed again"
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/repair_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antenna rounds on the new wires. New diodes are legalized with every other
# cell locked, and their nets lose their wires and get a new global route,
# or the detailed route would leave the diodes unconnected.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  set pins [sram_antenna_pins $::env(REPORTS_DIR)/repair_antennas_$round.log]
  if {[llength $pins] > 0} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    add_diodes $pins
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach pin $pins {
      set wire [[[$block findITerm $pin] getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion
  }
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
