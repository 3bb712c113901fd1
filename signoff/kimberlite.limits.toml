# Kimberlite-MLM, the specification's limits for the block level

kind = "block"
kit = "sky130hd"

# ceiling: twice the estimate of 35,000 standard cells
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 4 mW in every active SRAM for the static drop
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# core clock 83.3 MHz, AXI clock divided 2:1, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.72]

# scan shift 25 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# framer stream, adjacent, west edge
[[timing.port]]
name = ["fr_*"]
modes = ["func"]
input_ns = [0.0, 4.8]

# verdict link, east edge
[[timing.port]]
name = ["vd_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# AXI4-Lite and interrupt, distant fabric, south edge
[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# every port in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# sustained throughput: one fragment per cycle through the tracker and the injector
[[goal]]
figure = "bench_fragments_per_kcycle"
min = 1000

# closing flag to verdict, uncontended
[[goal]]
figure = "bench_max_flag_to_verdict_cycles"
max = 8

# outline fixed at RTL freeze: the core of 2653.74 x 2214.08 um that 46%
# starting utilization gives, with the die's pin margin, aspect 1.2
[[goal]]
figure = "die_area_um2"
min = 5960000
max = 5990000
