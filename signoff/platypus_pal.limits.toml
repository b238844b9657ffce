kind = "block"
kit = "asap7"
cells = 166000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["pixel_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["palette_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["index_*"]
modes = ["func"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["recon_*"]
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["summary_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "unit_cycles_times_lanes"
value = "bench_unit_cycles * bench_lanes"
max = 1120

# outline at 62 % utilization of the frozen netlist's cells, taps and macros
[[goal]]
figure = "die_area_um2"
max = 72700
