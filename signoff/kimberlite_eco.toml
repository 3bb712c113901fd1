# Kimberlite-MLM sign-off configuration, ECO revision (CONTROL.discard_beyond)
# make eco-sources writes the patched sources and their design description,
# and make eco-synth their netlist
include = "signoff/kimberlite.limits.toml"
design = "build/eco/src/kimberlite_eco.json"
patience = 3

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/eco/flow/results/sky130hd/kimberlite/eco/1_2_yosys.v"
odb = "build/flow/results/sky130hd/kimberlite/eco/6_final.odb"
gds = "build/flow/results/sky130hd/kimberlite/eco/6_final.gds"

# The ECO is made on the signed-off base layout, whose outline, pins and
# clock tree are frozen. Only the CONTROL flop joins the tree, as a new sink
# of the leaf that already clocks CONTROL. Placement and logic are not
# frozen, since new cells go in and neighbours move to make room; the moves
# are bounded by the goal below.
[frozen]
start = "build/flow/results/sky130hd/kimberlite/repair/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regfile.discard_beyond*"]
reason = "ports, pins and outline are fixed for chip integration, and the clock tree is frozen by the change order; the one exception is the new CONTROL.discard_beyond flop, which the change order places on CONTROL's existing gated clock"

# The change order's own bounds: at most 150 added cells, and at most 2% of
# the placed cells moved
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "moved_cells_pct"
value = "100 * cells_moved / placed_cells"
max = 2

[[mode]]
name = "func"
sdc = ["constraints/kimberlite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kimberlite_shift.sdc"]

# The LEFs are the flow's run-time copies with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Scan ports: idle in functional use, with 40% of their clock's period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# Shift: 16 ns each way on the scan ports and the resets, which bypass their
# synchronizers in test mode; the functional ports keep their outside delays
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "aresetn"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["fr_*"]
modes = ["shift"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["vd_*"]
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, which no driver meets at the slow corner; they are held to the SDC's max transition"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan and are stitched into eight chains after global placement; the scan ports stand in the RTL with the outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-stage synchronizer (kml_reset_sync) in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers and the tester drives them in step with the scan inputs"

# Response codes are OKAY (0) or SLVERR (2), so bit 0 of both is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low bit is 0 (interface specification, Ports)"

# Registers are whole words: address bits 1:0 and the byte strobes are ignored
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb"]
reason = "registers are 32-bit words: address bits 1:0 are ignored and every write writes the whole word (interface specification, Ports and Register map)"
