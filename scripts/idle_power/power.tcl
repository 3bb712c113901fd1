# Standard-cell power of one activity trace at the typical corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [glob $::env(BUILD)/views/*.lib] {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc constraints/kimberlite_func.sdc
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  puts "idle_power: note: parasitics estimated from placement"
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Activity of the trace. Pins on the ungated part of a tree keep their
# clock's own rate whatever the trace says, which matters because Verilator
# traces the bench's clk as if it never toggled (seen with 5.046). Gated
# clocks are traced correctly.
source $::env(POWER_ACTIVITY)
report_activity_annotation

report_power

# The totals of the groups total, sequential, combinational, clock, macro
# and pad come fourth in each group of four. Standard cells are all but the
# SRAMs and pads.
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
puts [format "idle_power: cells %.4f mW, SRAMs %.4f mW" [expr {($total - $macro - $pad) * 1e3}] [expr {$macro * 1e3}]]
