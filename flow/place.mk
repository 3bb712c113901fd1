# Placement settings

# Scan chains stitched after the placement without pins, then pins by
# interface edge
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KML_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(KML_FLOW)/pins.tcl

export PLACE_DENSITY = 0.55

export POST_DETAIL_PLACE_TCL = $(KML_FLOW)/global_connect.tcl

export PRE_DETAIL_PLACE_TCL = $(KML_FLOW)/padding.tcl
