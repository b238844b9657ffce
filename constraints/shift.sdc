# times in ps, loads in fF

# clocks
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift: the clock muxes pass scan_clk to every root and the scan flops take SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester stops the functional clocks while it shifts
set_case_analysis 0 [get_ports {core_clk ctrl_clk}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they carry twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports, 40% of the shift period outside
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester
set functional_inputs [get_ports {pixel_valid pixel_last pixel_data[*] palette_valid palette_last palette_data[*] index_ready recon_ready summary_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {pixel_ready palette_ready index_valid index_last index_data[*] recon_valid recon_last recon_data[*] summary_valid summary_data[*] reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# resets
# the reset pins are asynchronous and each is sampled by a two-flop synchronizer, so the
# path gets one shift period as a bound and no hold check
set_input_delay {*}$outside 0 [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
