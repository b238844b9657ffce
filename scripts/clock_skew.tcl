# with FLOW_HOME, DEF, SPEF (empty before routing), MODE, SDC, CORNER and REPORT in the environment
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
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# roots by their muxes, and each register's root through buffers, inverters and clock gates
set block [ord::get_db_block]
set muxes {}
foreach {root name} {rise u_rise_mux fall u_fall_mux control u_control_mux} {
  set inst [$block findInst u_clock_control.$name]
  if {$inst eq "NULL"} { set inst [$block findInst u_clock_control/$name] }
  dict set muxes $inst $root
}
set root_of_net {}
proc net_root {net} {
  if {[dict exists $::root_of_net $net]} { return [dict get $::root_of_net $net] }
  set root ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $::muxes $inst]} {
      set root [dict get $::muxes $inst]
    } else {
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [net_root [$input getNet]] }
    }
  }
  dict set ::root_of_net $net $root
  return $root
}

# the groups whose skew is judged: the core roots in function mode, each shift group in shift
set groups [expr {$::env(MODE) eq "func" ? {rise core fall core control control} : {rise rise control rise fall fall}}]
# every clock has the default waveform, rising at 0 and falling at half the period
set edge_of {}
foreach clock [all_clocks] {
  dict set edge_of [get_name $clock] [list 0.0 [expr {[get_property $clock period] / 2.0}]]
}
# a shift register on the fall root takes scan_clk's falling edge
proc latency {pin root} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} { return "" }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} { return "" }
  lassign [dict get $::edge_of [get_name [lindex $clocks 0]]] rise fall
  set edge [expr {$::env(MODE) eq "shift" && $root eq "fall" ? $fall : $rise}]
  list [expr {$early - $edge}] [expr {$late - $edge}]
}

set by_root {}
set by_group {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [net_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} continue
  set times [latency [get_pins [$inst getName]/CLK] $root]
  if {$times eq ""} continue
  lassign $times early late
  set middle [expr {($early + $late) / 2.0}]
  dict lappend by_root $root $middle
  dict lappend by_group [dict get $groups $root] [list $middle $early $late flop]
}

# in function mode the SRAM clock pins are sinks of the core domain as well
set srams {}
if {$::env(MODE) eq "func"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set root [net_root [[$inst findITerm clk] getNet]]
    if {$root eq ""} { error "no clock root found for [$inst getName]/clk" }
    set times [latency [get_pins [$inst getName]/clk] $root]
    if {$times eq ""} { error "no clock arrival at [$inst getName]/clk" }
    lassign $times early late
    set middle [expr {($early + $late) / 2.0}]
    lappend srams $middle
    dict lappend by_group [dict get $groups $root] [list $middle $early $late sram]
  }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set handle [open $::env(REPORT) w]
puts $handle "mode $::env(MODE), corner $::env(CORNER), [expr {$::env(SPEF) eq "" ? "estimated wires" : "extracted wires"}]"
puts $handle ""
puts $handle [format "%-8s %7s %10s %10s %10s" root sinks min_ps mean_ps max_ps]
foreach root {rise fall control} {
  if {![dict exists $by_root $root]} continue
  set values [dict get $by_root $root]
  puts $handle [format "%-8s %7d %10.1f %10.1f %10.1f" $root [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
if {[llength $srams]} {
  puts $handle [format "%-8s %7d %10.1f %10.1f %10.1f" sram [llength $srams] \
    [tcl::mathfunc::min {*}$srams] [mean $srams] [tcl::mathfunc::max {*}$srams]]
}
puts $handle ""
puts $handle [format "%-8s %7s %7s %10s %14s" group flops srams skew_ps derated_ps]
dict for {group entries} $by_group {
  set middles [lmap entry $entries { lindex $entry 0 }]
  set earlies [lmap entry $entries { lindex $entry 1 }]
  set lates [lmap entry $entries { lindex $entry 2 }]
  set sram_count [llength [lsearch -all -index 3 $entries sram]]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set derated [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]
  puts $handle [format "%-8s %7d %7d %10.1f %14.1f" $group [expr {[llength $entries] - $sram_count}] $sram_count \
    $skew $derated]
}

# SRAM clocks against the registers that feed them, in function mode
if {$::env(MODE) eq "func"} {
  puts $handle ""
  puts $handle [format "%-20s %12s %10s %10s" sram registers_ps sram_ps early_ps]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram [latency [get_pins [$inst getName]/clk] rise]
    if {$sram eq ""} continue
    set times {}
    foreach pin [get_fanin -startpoints_only -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]] {
      if {![string match */CLK [get_full_name $pin]]} continue
      set times_here [latency $pin rise]
      if {$times_here ne ""} { lappend times [mean $times_here] }
    }
    if {![llength $times]} continue
    set registers [mean $times]
    puts $handle [format "%-20s %12.1f %10.1f %10.1f" [$inst getName] $registers [mean $sram] [expr {$registers - [mean $sram]}]]
  }
}
close $handle
