# Kimberlite-MLM, functional mode

# Clocks
# aclk is clk divided by two outside the block from the same generator, each
# rising edge within the offset window below, so the two clocks are timed
# together as one synchronous system.
create_clock -name core_clk -period 12.0 [get_ports clk]
create_clock -name axi_clk -period 24.0 [get_ports aclk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -setup 0.72 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]
# The paths between the clocks have no synchronizer, and the top may deliver
# aclk's edge up to 1.0 ns after clk's (a divide-by-two flop that is not
# deskewed) or up to 0.5 ns before it. That offset window is added to the
# uncertainty of every path between the clocks: a late aclk takes from the
# hold of paths into aclk and the setup of paths out of it, an early one the
# other way round. Setup keeps aclk's own 0.72 ns under it in both directions.
set_clock_uncertainty -hold 1.05 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 1.22 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.55 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 1.72 -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Test controls
# Scan shift and test mode are off in functional use.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional use, so the clock gates and reset synchronizers work normally.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Drivers and loads
# The limit also covers the SRAM inputs, whose own 0.04 ns limit no driver meets.
set_max_transition 1.0 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {clk rst_n aclk aresetn fr_* vd_* scan_en test_mode scan_in* scan_out*}]
# The AXI4-Lite fabric and the interrupt's receiver are distant.
set_load 0.020 [get_ports {s_axi_* irq}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Framer stream, west
set framer_inputs [get_ports {fr_valid fr_chan* fr_data*}]
set_input_delay {*}$core_outside -max 4.8 $framer_inputs
set_input_delay {*}$core_outside -min 0.0 $framer_inputs

# Verdict link, east
set_input_delay {*}$core_outside -max 5.4 [get_ports vd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports vd_ready]
set_output_delay {*}$core_outside -max 5.4 [get_ports {vd_valid vd_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {vd_valid vd_data*}]

# AXI4-Lite and interrupt, south
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_outside -max 12.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 12.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Resets
# rst_n is asynchronous and reaches only the first stage of its synchronizer,
# so it gets a bound on its wire instead of a clocked budget.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold relation to core_clk.
set_false_path -hold -from [get_ports rst_n]
# aresetn is asynchronous and reaches only the first stage of its synchronizer,
# so it gets a bound on its wire instead of a clocked budget.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports aresetn]
# aresetn is asynchronous, so it has no hold relation to axi_clk.
set_false_path -hold -from [get_ports aresetn]

# Scan ports
# Chains 0 to 6 hold the core domain and chain 7 the AXI domain. The ports are
# idle in functional use but keep 40% of their clock's period outside, the
# share that they have in shift, so that no port is left unconstrained.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4.8 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.8 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 9.6 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 9.6 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]
