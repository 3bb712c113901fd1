# Timing of one mode at one corner from placement parasitics, worst setup
# paths by unit (MODE func or shift, CORNER slow or fast, FLOW_RESULTS the
# flow's results, STAGE the database's stage, 3_place by default)
set mode $::env(MODE)
set corner $::env(CORNER)
set libs [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]

read_liberty [dict get $libs $corner]
foreach lib [glob build/views/*.lib] {
  read_liberty $lib
}
set stage 3_place
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
read_db $::env(FLOW_RESULTS)/$stage.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# With a built tree the port budgets count from the propagated clocks, and
# every net takes met3's RC, as in the flow's tree stage
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/kimberlite_$mode.sdc
if {$stage ne "3_place"} {
  source flow/clock_parasitics.tcl
} else {
  estimate_parasitics -placement
}

puts [format "%s %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" [string toupper $stage] $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The unit of a pin: the top-level instance that holds it, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

# Worst 2000 setup endpoints, grouped by launching and capturing unit
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path_end slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}
puts [format "%-32s %6s %8s  %s" "units" "paths" "worst" "worst path"]
foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
  lassign $value count slack start end
  puts [format "%-32s %6d %8.3f  %s -> %s" $key $count $slack $start $end]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
