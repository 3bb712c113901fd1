# Placement settings

# Scan chains stitched after the placement without pins, then pins by
# interface edge
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KML_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(KML_FLOW)/pins.tcl

# Target density 0.40: at 0.55 the channel table packed the deframer's
# channel and its nets detoured round D1 once routed (design
# specification, Floorplan)
export PLACE_DENSITY = 0.40

export POST_DETAIL_PLACE_TCL = $(KML_FLOW)/global_connect.tcl

export PRE_DETAIL_PLACE_TCL = $(KML_FLOW)/padding.tcl
