source $::env(KML_FLOW)/route_repair.tcl

# Antenna repair with margin
# The SRAM inputs carry the gate area of the run-time LEF, so their nets are
# protected too. Its incremental route allows congestion for the same reason
# as the repair's.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

# Global-route parasitics, for the clock-tree figures at this stage (one
# file for each corner, 5_1_grt_slow.spef and 5_1_grt_fast.spef)
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
