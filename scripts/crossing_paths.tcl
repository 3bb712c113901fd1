# Worst slack of the paths between core_clk and axi_clk, one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob build/views/*.lib] {
  read_liberty $lib
}
read_db $::env(CROSSING_ODB)
read_sdc constraints/kimberlite_$mode.sdc
if {[info exists ::env(CROSSING_SPEF)] && $::env(CROSSING_SPEF) ne ""} {
  read_spef $::env(CROSSING_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set failures 0
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach type {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $type \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      puts "FAIL crossing: $mode $corner: no $type path from $from to $to"
      incr failures
      continue
    }
    set worst ""
    set worst_end ""
    foreach path_end $paths {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $path_end endpoint]]
      }
    }
    set check [expr {$type eq "max" ? "setup" : "hold"}]
    puts [format "crossing: %s %s %s to %s %s worst %.3f ns over %d end points (%s)" \
      $mode $corner $from $to $check $worst [llength $paths] $worst_end]
  }
}

if {$failures > 0} {
  exit 1
}
puts "crossing: $mode $corner done"
