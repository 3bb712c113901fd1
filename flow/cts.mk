# Clock tree settings

# The branches below the clock gates are built first (PRE_CTS_TCL), and the
# tree builder then makes only the trunks from clk and aclk to the gates and
# to the registers without a gate. Subtree insertion delays are left out
# because every branch already has the same depth.
export PRE_CTS_TCL = $(KML_FLOW)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 60 \
  -repair_clock_nets -no_insertion_delay -clk_nets {clk aclk}
export KML_GATE_STAND_IN = sky130_fd_sc_hd__clkbuf_1

# Timing repair runs in the hook below, after the SDC has been read again
# with the built tree, so that the port budgets count from the real clock
# arrival. The SDC's path goes under a name of our own, since SDC_FILE is
# unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export KML_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(KML_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.1
