# Clock arrivals rebalanced on the global route at the slow corner. The
# tree stage balanced on the placement estimate, which put some wires 0.3 ns
# early or late here. Top wires go by their latest leaf against the median
# of the wires, then the leaves against the median of the leaves, two rounds
# each, every one followed by an incremental route of the changed nets. The placer must be
# set up first, since insert_buffer legalizes the new buffer.
source $::env(KML_FLOW)/clock_procs.tcl
set ::delay_cell sky130_fd_sc_hd__clkbuf_1
set ::delay_count 0
source $::env(KML_FLOW)/padding.tcl
detailed_placement
foreach level {top top leaf leaf} {
  estimate_parasitics -global_routing
  foreach port {clk aclk} {
    rebalance $port $level max 0.5 0.2 3
  }
  global_route -start_incremental -resistance_aware
  detailed_placement
  global_route -end_incremental -allow_congestion -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_$level.rpt
}

# Repair with global-route parasitics
# Each incremental route allows congestion, so that an overflow left at a
# macro edge is reported here and settled by detailed routing.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
