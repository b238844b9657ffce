# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins are held low in functional operation, so the clock muxes pass core_clk and ctrl_clk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low by the tester outside shift
set_case_analysis 0 [get_ports scan_clk]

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
set outside [at_mean_arrival core_clk]
set control_outside [at_mean_arrival ctrl_clk]

# pixel stream
set_input_delay {*}$outside -max 380 [get_ports {pixel_valid pixel_last pixel_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pixel_valid pixel_last pixel_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports pixel_ready]
set_output_delay {*}$outside -min 0 [get_ports pixel_ready]

# palette stream
set_input_delay {*}$outside -max 430 [get_ports {palette_valid palette_last palette_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {palette_valid palette_last palette_data[*]}]
set_output_delay {*}$outside -max 430 [get_ports palette_ready]
set_output_delay {*}$outside -min 0 [get_ports palette_ready]

# index stream
set_output_delay {*}$outside -max 475 [get_ports {index_valid index_last index_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {index_valid index_last index_data[*]}]
set_input_delay {*}$outside -max 475 [get_ports index_ready]
set_input_delay {*}$outside -min 0 [get_ports index_ready]

# reconstruction stream
set_output_delay {*}$outside -max 430 [get_ports {recon_valid recon_last recon_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {recon_valid recon_last recon_data[*]}]
set_input_delay {*}$outside -max 430 [get_ports recon_ready]
set_input_delay {*}$outside -min 0 [get_ports recon_ready]

# summary stream
set_output_delay {*}$outside -max 380 [get_ports {summary_valid summary_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {summary_valid summary_data[*]}]
set_input_delay {*}$outside -max 380 [get_ports summary_ready]
set_input_delay {*}$outside -min 0 [get_ports summary_ready]

# register port
set_input_delay {*}$control_outside -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$control_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$control_outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$control_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports
set_input_delay {*}$outside -max 476 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 476 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# resets
# the reset pins are asynchronous and each is sampled by a two-flop synchronizer, so the
# path gets one core period as a bound and no hold check
set_input_delay {*}$outside 0 [get_ports core_rst_n]
set_input_delay {*}$control_outside 0 [get_ports ctrl_rst_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]

# register port crossings
# requests and held write data pass into the core through synchronizers and a toggle
# handshake, so they are bounded by one core period and have no hold check
set_max_delay 952 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
# acknowledges and held read data return the same way
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
