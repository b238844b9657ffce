source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/floorplan.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# one buffer at every port, so that no port meets logic directly; the test pins are held by
# case analysis, which buffer_ports skips
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered
}

# repair would otherwise take a port's buffer out again, or hang logic beside it
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1
      && [string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# global placement with ideal clocks
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(OR_SEED)

# slew, capacitance and fanout; scan_en and test_mode are held by case analysis and need -case_ports to get a tree
estimate_parasitics -placement
repair_design -case_ports

detailed_placement

# legalizing stretches a few nets past their slew limit, so repair once more
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS)/place_hold.rpt
report_worst_slack -max > $::env(REPORTS)/place_summary.rpt
report_worst_slack -min >> $::env(REPORTS)/place_summary.rpt
report_tns >> $::env(REPORTS)/place_summary.rpt
report_design_area >> $::env(REPORTS)/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/place_summary.rpt

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
