include = ["signoff/platypus_pal.limits.toml", "signoff/power_$workload.toml", "signoff/power_sources.toml"]
name = "platypus_pal_1.2-$workload"
design = "eco/design.json"
patience = 3

[vars]
workload = "func"
build = "build"

# release 1.1's patched RTL, which 1.2 keeps, synthesized by the frozen script, and 1.2's layout
[files]
synth = "$build/eco/synth/synth.v"
def = "$build/eco2/results/final.def"
gds = "$build/eco2/results/final.gds"

# the ECO adds spare and tie cells and moves input port buffers on the base layers, so netlist, logic
# and base_layers change; no spare is a clock sink, so the tree keeps its cells, places and sinks, but
# the clock_tree item counts every added flop, so the spare flops are excepted by name;
# the ECO routes on M2 to M7, so V7 and the supply layers M8 and M9 stay as they were
[frozen]
start = "$build/eco/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "spare_*_flop_*",
  "input10", "input11", "input16", "input44", "input47", "input48", "input50", "input51",
  "input52", "input53", "input54", "input55", "input56", "input58", "input59", "input67",
  "input68", "input69", "input70", "input71", "input72", "input73", "input74", "input75",
  "input76", "input77", "input79", "input80", "input81", "input82", "input83", "input84",
  "input85", "input86", "input87", "input88", "input91", "input93", "input94", "input95",
  "input97", "input108", "input109", "input121", "input122", "input125", "input126", "input133",
  "input134", "input135", "input136", "input137", "input138", "input139", "input140", "input141",
  "input142", "input143", "input145", "input146", "input147", "input148", "input149", "input150",
  "input151", "input152", "input153", "input154", "input155", "input156", "input157", "input158",
  "input159", "input160", "input162", "input163", "input165", "input166", "input170", "input171",
  "input173", "input174", "input175", "input176", "input177", "input178", "input179", "input180",
  "input181", "input182", "input184", "input185", "input186", "input187", "input188", "input189",
  "input190", "input191", "input192", "input193", "input195", "input196", "input197",
  "scan_in_buffer_0", "scan_in_buffer_10", "scan_in_buffer_11", "scan_in_buffer_12",
  "scan_in_buffer_13", "scan_in_buffer_14", "scan_in_buffer_15", "scan_in_buffer_1",
  "scan_in_buffer_2", "scan_in_buffer_3", "scan_in_buffer_4", "scan_in_buffer_5",
  "scan_in_buffer_6", "scan_in_buffer_7", "scan_in_buffer_8", "scan_in_buffer_9", "input240"
]
reason = "release 1.1's routed layout; the input port buffers that the plan moves to the free sites nearest their pins (doc/specification.rst, Port buffers and spare cells) are the only cells of 1.1 that move; the spare flops are new cells that clock_tree counts as added flops, though their clock pins are tied low to their own tie cells and they are sinks of no clock"

# from the plan before the first run: 114 groups of 12 spares, each spare with its own tie cell;
# 120 port buffers moved; no cell of 1.1 removed (fill is taken out and put back); each spare's tie
# net and the two nets of each moved buffer routed, with a quarter more for neighbours that the
# router moves
[[goal]]
figure = "cells_added"
max = 2736

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 2010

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

# hand-off views, committed for the chip and built again by make ECO=2 views; outline and pins are
# frozen, so release 1.0's LEF serves, while the Liberty follows the moved port buffers
[[rebuilt]]
committed = "views/platypus_pal.lef"
built = "$build/eco2/views/lef/platypus_pal.lef"

[[rebuilt]]
committed = "eco/release_1.2/views/platypus_pal_*.lib"
built = "$build/eco2/views/lib/platypus_pal_*.lib"
