# Trunk roots beside the clock pins
#
# The tree builder puts each root at the centre of its sinks, so the port's
# own driver would charge the long wire to it.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port {clk aclk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 10000) / 1000.0}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 4000) / 1000.0}]
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    place_inst -name [get_full_name [get_cells -of_objects $pin]] -location [list $x $y]
  }
}
