# Last repair on the routed database, timed with extracted parasitics
#
# The routed base is read with the flow's corners, extracted, and repaired
# for slew, capacitance, setup and hold. Unchanged cells are locked during
# legalization, so only new and resized cells move. Every net whose pins
# changed loses its wires and is routed again; the rest of the routing stays.
# The result is written as the fill stage of this variant, so that the
# flow's final report and GDS steps finish it.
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

source $::env(KML_FLOW)/route_global.tcl
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Only new and resized cells may move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
source $::env(KML_FLOW)/padding.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of changed or moved cells are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "Closure: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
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
