# AXI trunk delayed to the core clock's mean arrival
#
# The crossings between the two clocks are timed as synchronous paths, so
# their mean insertions must match at the slow corner. Buffers are added at
# the aclk pin, one at a time, until the difference is below half a buffer.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc arrival_difference {} {
  source $::env(KML_FLOW)/clock_parasitics.tcl
  return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
}

set box [[[ord::get_db_block] findBTerm aclk] getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {max([$box yMin], [$box yMax]) / 1000.0 + 12.0}]]
set difference [arrival_difference]
set added 0
while {$difference > 0.15 && $added < 24} {
  insert_buffer -net aclk -buffer_cell sky130_fd_sc_hd__clkbuf_4 -location $location -buffer_name aclk_delay
  set next [arrival_difference]
  incr added
  set step [expr {$difference - $next}]
  set difference $next
  if {$next < $step / 2} {
    break
  }
}
utl::report [format "AXI trunk: %d delay buffers, mean arrivals %.3f ns apart at the slow corner" $added $difference]
