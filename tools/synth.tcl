# inputs come from the environment (TOP, RTL_FILES, SDC, OUT, THREADS)
set top $env(TOP)
set out $env(OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $env(THREADS)

# libraries at SS, the first threshold gives the flops
foreach vt {L R SL} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_[string map {L LVT R RVT SL SLVT} $vt]_SS_nldm_*.lib*]
    read_liberty [lindex [lsort $lib] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef

# flops must have a scan twin (DFFHQN to SDFH), so the rest are barred
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}

# registers stay as written, for the RTL check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)

synthesize
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/synth.v
