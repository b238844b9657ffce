# with FLOW_HOME, MODE, CORNER, VIEW (model or flat), HARNESS, SDC and REPORT in the environment,
# LIB for the model, and NETLIST, SPEF and PORT_SPEF for the flat block
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_*.lib*]] 0]
  }
}

if {$::env(VIEW) eq "model"} {
  read_liberty $::env(LIB)
} else {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_verilog $::env(NETLIST)
}
read_verilog $::env(HARNESS)
link_design platypus_pal_harness
if {[llength [get_cells *]] != 1} {
  puts "FAIL the harness holds [llength [get_cells *]] instances"
  exit 1
}

read_sdc $::env(SDC)
if {$::env(VIEW) eq "flat"} {
  read_spef -path u_block $::env(SPEF)
  # the port nets again as nets of the top, since each ends at a harness port outside the instance
  read_spef $::env(PORT_SPEF)
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set handle [open $::env(REPORT) w]
puts $handle "harness $::env(MODE) $::env(CORNER) $::env(VIEW)"
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list port $name $direction]
  foreach delay {max min} {
    set ends [find_timing_paths $side $port -path_delay $delay]
    lappend row [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
  }
  if {[lrange $row 3 4] ne {none none}} { incr timed }
  puts $handle [join $row " "]
}
close $handle
puts "view_harness: $::env(MODE) at $::env(CORNER), $::env(VIEW) view: $timed ports timed, $::env(REPORT)"
