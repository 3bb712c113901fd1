# Core and die size for the starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::env(CORE_AREA)] || $::env(CORE_AREA) eq ""} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Taps stand every 28 um along each row, alternating between neighbouring
  # rows, so they take a fixed share of the row area outside the macros.
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set row_height 2.72
  set tap_share [expr {double([$tap getWidth]) / $dbu * $row_height / (28.0 * $row_height)}]

  set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
  set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
  set height [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
  set height [expr {ceil($height / $row_height) * $row_height}]
  set width [expr {ceil($core_area / $height / 0.46) * 0.46}]

  # The die keeps about 10 um around the core for the pins, on the site and
  # row grid.
  set margin_x 10.12
  set margin_y 10.88
  set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
  utl::report [format "Floorplan: cells %.0f um2, macros %.0f um2, taps %.1f%% of rows, core %.2f x %.2f um for %s%%" \
    $cell_area $macro_area [expr {100 * $tap_share}] $width $height $::env(FLOORPLAN_UTILIZATION)]
}
