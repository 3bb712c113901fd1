# Hand-off views of the final layout at one corner: SPEF and Liberty, and at
# the typical corner the abstract LEF and the netlist as well
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob build/views/*.lib] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc constraints/kimberlite_func.sdc
set_propagated_clock [all_clocks]

# Extraction with the kit's deck for the corner and its via resistances,
# as at sign-off
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(RC).calibre
write_spef $out/kimberlite_$corner.spef
read_spef $out/kimberlite_$corner.spef

# One corner per session: with several loaded, a view takes another
# corner's delays
write_timing_model -library_name kimberlite_$corner $out/kimberlite_$corner.lib

if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef $out/kimberlite.lef
  write_verilog $out/kimberlite.v
}
puts "handoff: $corner written"
