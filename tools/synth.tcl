# inputs come from the environment (TOP, RTL_FILES, SDC, OUT, THREADS)
set top $env(TOP)
set out $env(OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $env(THREADS)

source [file join [file dirname [info script]] synth_libraries.tcl]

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
