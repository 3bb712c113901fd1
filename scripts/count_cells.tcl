# Synthesized cells by unit (FLOW_RESULTS names the flow's results)
read_db $::env(FLOW_RESULTS)/1_synth.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set columns {cells flops gates logic support area}

array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set unit top
  regexp {^(u_[a-z_]+)/} [$inst getName] -> unit

  # Blocks within a unit, with the rule engines counted together
  set part $unit
  if {[regexp {^(u_[a-z_]+/[^/]+)/} [$inst getName] -> part]} {
    regsub {g_rule\\?\[[0-9]+\\?\]} $part {g_rule[*]} part
  }
  incr part_count($part)
  set cell [$master getName]
  if {[regexp {__(buf|clkbuf|conb)_} $cell]} {
    set kind support
  } elseif {[regexp {__s?dlclkp_} $cell]} {
    set kind gates
  } elseif {[regexp {__(s?e?df|dl)[a-z]*_} $cell]} {
    set kind flops
  } else {
    set kind logic
  }
  foreach key [list $unit,cells $unit,$kind total,cells total,$kind] {
    incr count($key)
  }
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  foreach key [list $unit,area total,area] {
    set count($key) [expr {[info exists count($key)] ? $count($key) + $area : $area}]
  }
}

puts [format "%-14s %7s %7s %7s %7s %8s %10s" unit cells flops gates logic buf/tie "area um2"]
set units [lsort -unique [lmap key [array names count] {lindex [split $key ,] 0}]]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
  set row {}
  foreach column $columns {
    lappend row [expr {[info exists count($unit,$column)] ? $count($unit,$column) : 0}]
  }
  puts [format "%-14s %7d %7d %7d %7d %8d %10.0f" $unit {*}$row]
}

puts "\nCells by block (instances holding fewer than 100 cells are left out)"
foreach part [lsort [array names part_count]] {
  if {$part_count($part) >= 100} {
    puts [format "  %-40s %7d" $part $part_count($part)]
  }
}
