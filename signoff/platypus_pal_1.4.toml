include = ["signoff/platypus_pal.limits.toml", "signoff/power_$workload.toml", "signoff/power_sources.toml"]
name = "platypus_pal_1.4-$workload"
design = "eco/release_1.3/design.json"
patience = 3

[vars]
workload = "func"
build = "build"

# release 1.4 keeps 1.3's RTL, release 1.1's with the four-lane patch, which is the same logic at two
# lanes, so 1.1's synthesized netlist stands; the layout is 1.4's ECO on 1.3's
[files]
synth = "$build/eco/synth/synth.v"
def = "$build/eco4/results/final.def"
gds = "$build/eco4/results/final.gds"

# the ECO adds hold buffers in free sites before the internal endpoints that kept under 12 ps of
# hold in sign-off's parasitics, so netlist, logic and base_layers change; no cell of 1.3 moves and
# the clock tree is untouched; it routes on M2 to M7, so V7 and the supply layers M8 and M9 stay as
# they were
[frozen]
start = "$build/eco3/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.3's routed layout; the hold buffers are the only new cells, each between a net and one of its loads, and no cell of 1.3 moves"

# from the ECO's counts: 1 hold buffer, no cell of 1.3 removed or moved (fill is taken
# out and put back), the 2 nets whose pins change, with a quarter more, rounded up, for neighbours that
# the router moves
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# backward ready signals take the budget of their interface
[[timing.port]]
name = ["pixel_ready"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["palette_ready"]
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["index_ready"]
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = ["recon_ready"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["summary_ready"]
modes = ["func"]
input_ns = [0.0, 0.380]

# in func the scan pins carry no data, but they stay timed with half a core period, as the
# function SDC gives them, so that no path through them goes unconstrained
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.476]

# in shift every port is timed against scan_clk, 2.0 ns from its edge
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "unread_input"
names = ["palette_data[30]", "palette_data[31]", "palette_data[62]"]
reason = "entries are 30 bits in each half of a palette beat and bit 63 flags a descriptor, so these bits carry nothing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops in the core domain"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_control_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops in the control domain"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_rst_n"]
to = ["u_register_port.u_control_sync.stage1"]
modes = ["func"]
reason = "the control reset pin's level, synchronized by two flops in the core domain so that the core takes no request before the control reset has cleared it"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_ack", "u_register_port.cross_req"]
reason = "request and acknowledge of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_addr", "u_register_port.held_wdata", "u_register_port.held_write"]
reason = "request fields held stable by the control side while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata"]
to = ["u_register_port.reg_rdata"]
reason = "read data held stable by the core side while the synchronized acknowledge is high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched after the first placement"

# hand-off views, committed for the chip and built again by make ECO=4 views; outline and pins are
# frozen, so release 1.0's LEF serves, while the Liberty follows the routed layout in sign-off's
# parasitics
[[rebuilt]]
committed = "views/platypus_pal.lef"
built = "$build/eco4/views/lef/platypus_pal.lef"

[[rebuilt]]
committed = "eco/release_1.4/views/platypus_pal_*.lib"
built = "$build/eco4/views/lib/platypus_pal_*.lib"
