# Floorplan settings

# Core sized for the starting utilization (synthesized cells, taps and
# macros over the core), width to height as given. Setting DIE_AREA and
# CORE_AREA here instead fixes the outline.
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.2
export PRE_FLOORPLAN_TCL = $(KML_FLOW)/floorplan.tcl

export POST_FLOORPLAN_TCL = $(KML_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(KML_FLOW)/macros.tcl
export PDN_TCL = $(KML_FLOW)/pdn.tcl
