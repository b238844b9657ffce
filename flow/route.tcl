source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS)/global_route.odb
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

# fill every row, taps stay
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the router's patches are lost in extraction, so the layout is written first
write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# extraction annotates the first scene alone, so the SPEF is read back for all of them
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
report_scenes $::env(REPORTS)/route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/route_summary.rpt
report_design_area >> $::env(REPORTS)/route_summary.rpt
foreach scene {func_SS shift_SS func_FF shift_FF} side {max max min min} {
  report_checks -scenes $scene -path_delay $side -group_path_count 3 -format full_clock_expanded \
    > $::env(REPORTS)/route_${scene}_$side.rpt
}
