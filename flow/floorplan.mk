# Floorplan settings

# Outline fixed at RTL freeze. The core is the one that 46% starting
# utilization gave at aspect 1.2 (derived in the design specification,
# Floorplan), and the die keeps about 10 um around it for the pins, on the
# site and row grid.
export DIE_AREA = 0 0 2673.98 2235.84
export CORE_AREA = 10.12 10.88 2663.86 2224.96

# Starting utilization that the floorplan check holds the outline to
export FLOORPLAN_UTILIZATION = 46

export POST_FLOORPLAN_TCL = $(KML_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(KML_FLOW)/macros.tcl
export PDN_TCL = $(KML_FLOW)/pdn.tcl
