# with FLOW_HOME, DEF, SPEF, MODE, SDC, CORNER and REPORT in the environment; WIRES says how SPEF was
# extracted and heads the report; with ENDS set, every internal hold path under 30 ps is also written
# there, one a line: slack in ps, startpoint, endpoint
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the worst path of every endpoint under 30 ps, split by whether a port starts or ends it
set handle [open $::env(REPORT) w]
puts $handle "mode $::env(MODE), corner $::env(CORNER), $::env(WIRES)"
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 30]
  set rows(internal) {}
  set rows(ports) {}
  foreach end $ends {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    # pins are instance/pin, ports have no separator
    set kind [expr {[string first / $from] < 0 || [string first / $to] < 0 ? "ports" : "internal"}]
    lappend rows($kind) [list [get_property $end slack] $from $to]
  }
  puts $handle ""
  puts $handle [format "%-6s %-10s %14s %10s" $check paths under_30_ps worst_ps]
  puts $handle [format "%-6s %-10s %14s %10.1f" $check all - [worst_slack -$side]]
  foreach kind {internal ports} {
    set rows($kind) [lsort -real -index 0 $rows($kind)]
    set worst [expr {[llength $rows($kind)] ? [format %.1f [lindex $rows($kind) 0 0]] : "none"}]
    puts $handle [format "%-6s %-10s %14d %10s" $check $kind [llength $rows($kind)] $worst]
  }
  if {$check eq "hold" && [info exists ::env(ENDS)]} {
    set ends_handle [open $::env(ENDS) w]
    foreach row $rows(internal) {
      puts $ends_handle [format "%.2f\t%s\t%s" {*}$row]
    }
    close $ends_handle
  }
  foreach kind {internal ports} {
    puts $handle ""
    puts $handle "worst $check paths, $kind"
    foreach row [lrange $rows($kind) 0 4] {
      lassign $row slack from to
      puts $handle [format "%8.1f  %s -> %s" $slack $from $to]
    }
  }
}
close $handle
