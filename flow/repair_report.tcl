# The repair pass's result, timed in a session of its own
#
# The repair gives each net of a new buffer its old wire as a load
# (set_load), and in OpenSTA a net's set_load takes precedence over its
# parasitics, so the repair's own session goes on timing those nets with
# the estimate after its extraction. This session reads the pass's database,
# its constraints (written without those loads) and its extraction, and
# reports what the next pass and the final report will see.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(KML_REPAIR_VARIANT)/6_1_fill.odb ../$::env(KML_REPAIR_VARIANT)/6_1_fill.sdc
set ::clock_tree_built 1
source $::env(KML_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(KML_FLOW)/closure_procs.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/../$::env(KML_REPAIR_VARIANT)/repair_$corner.spef
}
# Every driver's loads must hang on its extracted wire. A wire left open by
# the router reads here as a partially unannotated driver (228 clock trunk
# nets after the first pass of the ninth release run), and the pass stops.
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 961 "Repair report: no parasitic annotation figure"
}
if {$partial > 0} {
  utl::error FLW 962 "Repair report: $partial drivers whose loads the extracted wires do not reach (open routes)"
}
utl::report "Repair report: every driver's loads reached by its extracted wire"
report_state repair "after"
report_loop repair "after"

# Clock insertion on the pass's extraction (slow corner, the later of the
# two loaded). The own clock-tree check on sign-off's extraction judges it.
foreach clock {core_clk axi_clk} {
  set arrivals [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {get_property $pin arrival_max_rise}]
  puts [format "repair after: %s insertion earliest %.3f ns, latest %.3f ns over %d clock pins" $clock \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
