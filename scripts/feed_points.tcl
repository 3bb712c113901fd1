# Feed points for sign-off's static drop: both ends of every met5 strap of
# each supply net, the only places where the top can join the block's met5
# pins (the abstract obstructs met5 over the rest of the block; design
# specification, Power grid). Each point stands half a strap width in from
# the strap's end, on its centre line.
#
# Reads FEED_ODB (any stage from the floorplan on) and writes FEED_TOML, the
# [power] sources lines that scripts/feed_points.py splices into the
# sign-off configurations.
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(FEED_TOML) w]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "feed_points: FAIL no net $name"
    exit 1
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set width [expr {([$box yMax] - [$box yMin]) / $dbu}]
      set length [expr {([$box xMax] - [$box xMin]) / $dbu}]
      if {$length < 10 * $width} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / $dbu + $width / 2}] $y]
      lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / $dbu - $width / 2}] $y]
    }
  }
  if {[llength $points] == 0} {
    puts "feed_points: FAIL no met5 straps on $name"
    exit 1
  }
  puts $out "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  puts "feed_points: $name [expr {[llength $points] / 2}] straps, [llength $points] feed points"
}
close $out
