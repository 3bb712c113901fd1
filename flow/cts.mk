# Clock tree settings

# The trees are built by our own script before the tree builder runs
# (flow/clock_tree.tcl), so the tree builder is only asked to repair the
# clock nets that the script leaves.
export PRE_CTS_TCL = $(KML_FLOW)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 80 \
  -repair_clock_nets -no_insertion_delay -clk_nets {clk aclk}

# Timing repair runs in the hook below, after the SDC has been read again
# with the built tree, so that the port budgets count from the real clock
# arrival. The SDC's path goes under a name of our own, since SDC_FILE is
# unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export KML_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(KML_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.1

# Tree settings that a release run fixes by its commit: the long wires'
# double width and spacing (flow/clock_ndr.tcl) and the top buffers spread
# along the west edge (flow/clock_tree.tcl)
export KML_CLOCK_NDR ?= 1
export KML_TOP_SPREAD ?= 0
