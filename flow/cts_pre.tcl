source $::env(KML_FLOW)/padding.tcl
source $::env(KML_FLOW)/clock_tree.tcl
source $::env(KML_FLOW)/clock_size.tcl
