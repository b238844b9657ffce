include = ["signoff/platypus_pal.limits.toml", "signoff/power_$workload.toml"]
name = "platypus_pal-$workload"
design = "design.json"
patience = 3

[vars]
workload = "func"

[files]
synth = "build/synth/synth.v"
def = "build/results/final.def"
gds = "build/results/final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched after the first placement"
