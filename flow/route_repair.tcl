# Repair with global-route parasitics
# Each incremental route allows congestion, so that an overflow left at a
# macro edge is reported here and settled by detailed routing.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
