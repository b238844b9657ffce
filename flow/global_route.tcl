source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# layers
# signals run on M2 to M7 and clocks from M4, and M8 and M9 carry the supply alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)

global_route -congestion_report_file $::env(REPORTS)/global_route_congestion.rpt
estimate_parasitics -global_routing
report_scenes $::env(REPORTS)/global_route_before_repair.rpt

# repair on routed wires
repair_design -case_ports
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_scenes $::env(REPORTS)/global_route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/global_route_summary.rpt
report_design_area >> $::env(REPORTS)/global_route_summary.rpt
foreach scene {func_SS shift_SS func_FF shift_FF} side {max max min min} {
  report_checks -scenes $scene -path_delay $side -group_path_count 3 -format full_clock_expanded \
    > $::env(REPORTS)/global_route_${scene}_$side.rpt
}

write_db $::env(RESULTS)/global_route.odb
write_def $::env(RESULTS)/global_route.def
