if {![info exists ::env(KML_GROUP_SIZING)] || $::env(KML_GROUP_SIZING)} {
  source $::env(KML_FLOW)/clock_group.tcl
}
source $::env(KML_FLOW)/clock_balance.tcl
if {[info exists ::env(KML_CTS_STOP)]} {
  return
}

# Constraints again with the built tree, so the port budgets count from each
# clock's mean arrival at its registers
set ::clock_tree_built 1
source $::env(KML_FLOW_SDC)
source $::env(KML_FLOW)/clock_parasitics.tcl

# The gate clones share their enable nets, which now reach across the unit
repair_design_helper

# Setup, then hold with margin, at both corners
source $::env(KML_FLOW)/closure_procs.tcl
loop_margin 0.6
repair_timing_helper -setup
loop_margin 0.0
repair_timing_helper -hold

source $::env(KML_FLOW)/padding.tcl
detailed_placement
check_placement -verbose
source $::env(KML_FLOW)/clock_parasitics.tcl
report_worst_slack -max
report_worst_slack -min
report_loop cts "after repair"
if {$::env(KML_CLOCK_NDR)} {
  source $::env(KML_FLOW)/clock_ndr.tcl
}
global_connect
