# Extraction of a routed database for the clock-tree figures of the runs
# record: the slow corner's SPEF with the rules and via resistances that the
# closure stage uses (flow/closure_procs.tcl, extract), a DEF for
# scripts/clock_layers.py, and the list of the distribution's top and
# repeater nets with their non-default rule.
# Inputs: EXTRACT_ODB, EXTRACT_OUT (a folder).
foreach name {EXTRACT_ODB EXTRACT_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL route_extract: $name is not set"
    exit 1
  }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob build/views/*.lib] {
  read_liberty $lib
}
read_db $::env(EXTRACT_ODB)
set out $::env(EXTRACT_OUT)
file mkdir $out
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $out/slow.spef
write_def $out/route.def
set list [open $out/trunks.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_.*_(top|repeater)_[0-9]+$} [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    set rule [$net getNonDefaultRule]
    puts $list "[$net getName] [$inst getName] [expr {$rule eq "NULL" ? "default" : [$rule getName]}]"
    incr count
  }
}
close $list
if {$count == 0} {
  puts "FAIL route_extract: no top or repeater buffer in $::env(EXTRACT_ODB)"
  exit 1
}
puts "route_extract: $count top and repeater nets, SPEF and DEF in $out"
