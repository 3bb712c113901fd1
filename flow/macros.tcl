# SRAM ring around the central logic region, each read port (port 1, the
# master's top edge) facing the logic that reads it
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set channel 60.0

# Macros by the name of their wrapper instance
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(u_[dtsq][0-2])/u_macro$} [$inst getName] -> key]} {
    dict set sram $key $inst
  }
}
foreach key {u_d0 u_d1 u_t0 u_t1 u_t2 u_s0 u_s1 u_s2 u_q0 u_q1} {
  if {![dict exists $sram $key]} {
    utl::error FLW 901 "SRAM $key/u_macro not found"
  }
}

set master [[dict get $sram u_d0] getMaster]
set small_width [expr {[$master getWidth] / $dbu}]
set small_height [expr {[$master getHeight] / $dbu}]
set master [[dict get $sram u_q0] getMaster]
set large_width [expr {[$master getWidth] / $dbu}]
set large_height [expr {[$master getHeight] / $dbu}]

# x on the site grid; y so that the side pins on met3 (0.19 um above a
# multiple of 0.68 in the LEF, either way up) sit on met3 tracks
proc snap_x {x direction} {
  return [format %.3f [expr "0.46 * ${direction}($x / 0.46)"]]
}
proc snap_y {y direction} {
  return [format %.3f [expr "0.68 * ${direction}(($y - 0.15) / 0.68) + 0.15"]]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# South: S0 and S1 left of the centre line, S2 right, read ports up
set south_y [snap_y [expr {$core_ly + $channel}] ceil]
set s0_x [snap_x [expr {$core_lx + $channel}] ceil]
set s1_x [snap_x [expr {$s0_x + $small_width + $channel}] ceil]
set s2_x [snap_x [expr {$core_ux - $channel - $small_width}] floor]
place_sram [dict get $sram u_s0] $s0_x $south_y R0
place_sram [dict get $sram u_s1] $s1_x $south_y R0
place_sram [dict get $sram u_s2] $s2_x $south_y R0

# North: T0, T1 and T2 in a row about the centre line, read ports down
set north_y [snap_y [expr {$core_uy - $channel - $small_height}] floor]
set row_width [expr {3 * $small_width + 2 * $channel}]
set t0_x [snap_x [expr {($core_lx + $core_ux - $row_width) / 2}] floor]
set t1_x [snap_x [expr {$t0_x + $small_width + $channel}] ceil]
set t2_x [snap_x [expr {$t1_x + $small_width + $channel}] ceil]
place_sram [dict get $sram u_t0] $t0_x $north_y MX
place_sram [dict get $sram u_t1] $t1_x $north_y MX
place_sram [dict get $sram u_t2] $t2_x $north_y MX

# West: D1 below D0, read ports facing the deframer channel between them
set column_y [snap_y [expr {$south_y + $small_height + $channel}] ceil]
set west_x [snap_x [expr {$core_lx + $channel}] ceil]
place_sram [dict get $sram u_d1] $west_x $column_y R0
place_sram [dict get $sram u_d0] $west_x [snap_y [expr {$north_y - $channel - $small_height}] floor] MX

# East: Q1 below Q0, read ports facing the hold queue channel between them
set east_x [snap_x [expr {$core_ux - $channel - $large_width}] floor]
place_sram [dict get $sram u_q1] $east_x $column_y R0
place_sram [dict get $sram u_q0] $east_x [snap_y [expr {$north_y - $channel - $large_height}] floor] MX

# Read-port edges clear of the global routing grid
# Global routing counts a GCell row that a macro edge half covers as nearly
# full, and D1's read data overflowed there with its top edge 2.1 um into a
# row. A macro whose read-port edge covers more than 1.2 um and less than
# 6.3 um of a row moves towards its read port, into the channel that the
# port faces, in steps of one met3 pitch.
set gcell 6.9
foreach key [dict keys $sram] {
  set inst [dict get $sram $key]
  set box [$inst getBBox]
  set y [expr {[$box yMin] / $dbu}]
  set height [expr {([$box yMax] - [$box yMin]) / $dbu}]
  set up [expr {[$inst getOrient] eq "R0"}]
  for {set step 0} {$step <= 10} {incr step} {
    set moved [expr {$y + ($up ? 1 : -1) * 0.68 * $step}]
    if {$up} {
      set covered [expr {fmod($moved + $height, $gcell)}]
    } else {
      set covered [expr {$gcell - fmod($moved, $gcell)}]
    }
    if {$covered <= 1.2 || $covered >= 6.3} break
  }
  if {$step > 0} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y + round(($moved - $y) * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::report [format "%s moved %.2f um towards its read port, edge %.2f um into its GCell row" $key [expr {$moved - $y}] $covered]
  }
}

# Channels of at least 60 um between macros and to the core edge
set boxes {}
foreach key [dict keys $sram] {
  set box [[dict get $sram $key] getBBox]
  lappend boxes [list $key [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach entry $boxes {
  lassign $entry key lx ly ux uy
  set edge [expr {min($lx - $core_lx, $ly - $core_ly, $core_ux - $ux, $core_uy - $uy)}]
  if {$edge < $channel - 1e-3} {
    utl::error FLW 902 [format "%s lies %.2f um from the core edge" $key $edge]
  }
  foreach other_entry $boxes {
    lassign $other_entry other olx oly oux ouy
    if {$other eq $key} continue
    set gap [expr {max($olx - $ux, $lx - $oux, $oly - $uy, $ly - $ouy)}]
    if {$gap < $channel - 1e-3} {
      utl::error FLW 903 [format "%s and %s are %.2f um apart" $key $other $gap]
    }
  }
}
set deframer_channel [expr {([[[dict get $sram u_d0] getBBox] yMin] - [[[dict get $sram u_d1] getBBox] yMax]) / $dbu}]
set queue_channel [expr {([[[dict get $sram u_q0] getBBox] yMin] - [[[dict get $sram u_q1] getBBox] yMax]) / $dbu}]
utl::report [format "Deframer channel %.1f um, hold queue channel %.1f um" $deframer_channel $queue_channel]
