# Pins by interface edge, each group facing the logic that serves it
proc sram_box {key} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|/)$key/u_macro\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  utl::error FLW 911 "SRAM $key/u_macro not found"
}

# West: framer stream, clk and rst_n at the height of the deframer channel
set lower [lindex [sram_box u_d1] 3]
set upper [lindex [sram_box u_d0] 1]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $lower $upper] \
  -pin_names {fr_valid fr_chan* fr_data* rst_n}

# The clock enters at the middle of the channel, the edge point nearest to
# the logic's centre, so that two buffers reach the tree's root point
set middle [expr {round(($lower + $upper) / 2.0 / 0.68) * 0.68 + 0.34}]
place_pin -pin_name clk -layer met3 -location [list 0.4 $middle] -pin_size {0.8 0.3}

# East: verdict link opposite the hold queue channel
set lower [lindex [sram_box u_q1] 3]
set upper [lindex [sram_box u_q0] 1]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $lower $upper] \
  -pin_names {vd_valid vd_data* vd_ready}

# South: AXI4-Lite, irq, aclk and aresetn in the corridor between S1 and S2
set left [lindex [sram_box u_s1] 2]
set right [lindex [sram_box u_s2] 0]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $left $right] \
  -pin_names {s_axi_* irq aclk aresetn}

# North: test controls and scan chains
set_io_pin_constraint -region top:* -pin_names {scan_en test_mode scan_in* scan_out*}
