# Routing settings

# Global route
# Layer capacities and antenna repair are set in the hooks, so that the
# placer's estimates keep the lighter adjustment of the floorplan. Antenna
# repair runs once, with margin, in place of the stock call.
export PRE_GLOBAL_ROUTE_TCL = $(KML_FLOW)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(KML_FLOW)/route_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# Resistance-aware layer assignment. Without it the global router put long
# runs of the clock tree's top wires on met1 and met2 (up to 925 um of met2
# and 449 um of met1 on one top wire of the e74b1c7 tree, whose routed wire
# then cost 0.41 ns), although clock nets are given met3 and met4. Every
# global_route call in the hooks passes the flag too, since each call sets
# it anew.
export ENABLE_RESISTANCE_AWARE = 1

# Timing repair at global route runs in the POST hook. The stock repair's
# incremental route stops on any overflow, and four GCells at D1's read-port
# edge (2.1 um into a GCell row) kept an overflow of one track after repair.
export SKIP_INCREMENTAL_REPAIR = 1

# Repair aims below the slew and capacitance limits, since antenna diodes
# and the extracted wires come on top of the global-route estimate.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Detailed route and filler cells
# Each antenna repair after detailed routing costs another detailed route of
# about 12 minutes here. The closure stage routes every net again and repairs
# the antennas it finds, so the routed base gets none after detailed routing.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(KML_FLOW)/global_connect.tcl

# The fill stage writes its database before its POST hook runs, so the
# fillers' supply pins are connected by the final report's global_connect,
# ahead of 6_final.odb.
