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

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/closure.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/closure.spef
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

# Clock leaves rebalanced with the extracted arrivals at the slow corner. A
# leaf more than 0.15 ns late against the median loses the delay stage in
# front of it, if it has one, and an early leaf gets one or two stages. The
# tree stage balanced on estimates, which left 0.87 ns of skew once routed.
source $::env(KML_FLOW)/clock_procs.tcl
set ::delay_cell sky130_fd_sc_hd__clkbuf_1
set ::delay_count 0
foreach port {clk aclk} {
  set arrivals [leaf_arrivals [tree_leaves [[$block findBTerm $port] getNet]]]
  set target [percentile [dict values $arrivals] 0.5]
  set removed {}
  set added 0
  dict for {leaf arrival} $arrivals {
    set inst [$block findInst $leaf]
    set input [$inst findITerm [clock_input $inst]]
    if {$arrival > $target + 0.15} {
      set driver [[[$input getNet] getFirstOutput] getInst]
      if {[string match clock_delay_* [$driver getName]]} {
        lappend removed [$driver getName]
      }
    } elseif {$arrival < $target - 0.15} {
      add_delays $inst [clock_input $inst] [expr {min(2, int(($target - $arrival) / 0.2 + 0.5))}] clock_delay_closure
      incr added
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  utl::report [format "Closure: %s leaves against a median of %.3f ns, %d delay stages removed, %d leaves delayed" \
    $port $target [llength $removed] $added]
}

# SRAM inputs still over the antenna ratio after the router's repair: a
# buffer beside the pin leaves the macro's own net short, and the long wire
# then ends at a cell that the antenna repair can protect with a diode
check_antennas -report_file $::env(REPORTS_DIR)/closure_antennas_start.log
set report [open $::env(REPORTS_DIR)/closure_antennas_start.log]
set pin ""
set sram_pins {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    set block_pin [[[ord::get_db] findMaster $master] isBlock]
  } elseif {[string match *VIOLATED* $line] && $pin ne "" && $block_pin && $pin ni $sram_pins} {
    lappend sram_pins $pin
  }
}
close $report
foreach pin $sram_pins {
  set iterm [$block findITerm $pin]
  set box [$iterm getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $pin] -buffer_name antenna_buffer \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
utl::report "Closure: [llength $sram_pins] SRAM inputs over the antenna ratio get a buffer"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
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
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/closure_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
extract
report_state "after repair"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
