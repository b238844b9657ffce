# second synthesis run: the netlist of the first run is the source; its flops stay as placed
# (dont_touch), so that the logic between them is built anew on each flop's QN as it is,
# rather than on the register's value with an inverter behind the flop
# inputs come from the environment (TOP, NETLIST, SDC, OUT, THREADS, and ZONE: a file that names
# the only cells to build anew, all others held as placed)
set top $env(TOP)
set out $env(OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $env(THREADS)

source [file join [file dirname [info script]] synth_libraries.tcl]

# plain logic cells of the source are dissolved and built anew
set_design_rules -rebuild cells

read_rtl -top $top $env(NETLIST)
link_design $top
if {[info exists env(ZONE)]} {
  # only the cells that the file names are built anew, every other cell stays as placed
  set channel [open $env(ZONE)]
  set zone [dict create]
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} { dict set zone $name 1 }
  }
  close $channel
  set fixed {}
  foreach cell [get_cells *] {
    if {![dict exists $zone [get_full_name $cell]]} { lappend fixed $cell }
  }
  puts "synth_rebuild: [dict size $zone] cells to build anew, [llength $fixed] held as placed"
  set_dont_touch $fixed
} else {
  set flops [get_cells -filter "ref_name =~ DFFHQN*"]
  puts "synth_rebuild: [llength $flops] flops held as placed"
  set_dont_touch $flops
}
read_sdc -read_dir /opt/signoff $env(SDC)

synthesize
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/synth.v
