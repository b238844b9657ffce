source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS)/scan.odb
# the trees are built in function mode alone. With shift loaded, the builder balances the roots by
# buffers on scan_clk ahead of the muxes, which the root delays below would then undo.
read_modes func
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set roots {}
foreach {root mux} {rise u_rise_mux fall u_fall_mux control u_control_mux} {
  set inst [$block findInst u_clock_control.$mux]
  if {$inst eq "NULL"} { set inst [$block findInst u_clock_control/$mux] }
  dict set roots $root $inst
}
proc root_net {root} { [[dict get $::roots $root] findITerm Y] getNet }

# clock arrival of a pin in one scene, midway between early and late
proc arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# the root that drives a clock net, through buffers and clock gates
proc net_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    dict for {root mux} $::roots {
      if {$source eq $mux} { return $root }
    }
    set term [$source findITerm [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]]
    if {$term eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}
proc flops_by_root {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend found [net_root [[$inst findITerm CLK] getNet]] $inst
  }
  return $found
}

# SRAM clock gates
# the gates leave the roots while the register trees are built and get trees of their own below.
# Each gate is sized for the 25 fF clock pin and moves to it. That pin sits at the top of the macro,
# and channels have no rows, so a gate for a pin up in a channel stands at the channel's mouth.
set die_top [[$block getDieArea] yMax]
set band_top $die_top
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] > $die_top - $dbu} { set band_top [expr {min($band_top, [$box yMin])}] }
}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} { error "[$inst getName] is not clocked through a gate" }
  set clock [$gate findITerm CLK]
  dict for {root mux} $roots {
    if {[$clock getNet] eq [root_net $root]} { dict set sram_gates [$gate getName] [dict create gate $gate macro $inst root $root] }
  }
  $clock disconnect
  $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
  set box [$pin getBBox]
  set y [expr {[$box yMin] < $band_top ? [$box yMin] : [[$inst getBBox] yMin] - 2 * $dbu}]
  $gate setLocation [$box xMin] $y
}
detailed_placement
puts "cts: [dict size $sram_gates] SRAM clock gates held back"

# trees
# clock wires are estimated on M5, where the router will put them, not at the platform's average
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_TOOL_ARGS)
estimate_parasitics -placement

# SRAM trees
# each root gets a branch of its own for its SRAM gates, built as a second tree on that branch alone,
# which keeps the register trees as they stand
set sram_buffers {}
foreach root {rise fall control} {
  set gates {}
  dict for {name gate_data} $sram_gates {
    if {[dict get $gate_data root] eq $root} { lappend gates [dict get $gate_data gate] }
  }
  if {![llength $gates]} continue
  set net [odb::dbNet_create $block sram_clock_$root]
  $net setSigType CLOCK
  foreach gate $gates { [$gate findITerm CLK] connect $net }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] sram_clock_${root}_root]
  [$buffer findITerm A] connect [root_net $root]
  [$buffer findITerm Y] connect $net
  set mux [[dict get $roots $root] getBBox]
  $buffer setLocation [$mux xMin] [$mux yMin]
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $root $buffer
}
detailed_placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_TOOL_ARGS) \
  -clk_nets [lmap root [dict keys $sram_buffers] { string cat sram_clock_$root }]
estimate_parasitics -placement

# one latency for the three register trees, and the SRAMs early against it by the stated offset
# delay buffers go on the register branch or the SRAM branch of a root, whichever is short. Each
# round adds a buffer for every 25 ps of the shortfall and measures again. An SRAM branch never
# passes its target, or the register target would rise after it round by round.
set flops [flops_by_root]
proc root_latency {root} {
  set clock [expr {$root eq "control" ? "ctrl_clk" : "core_clk"}]
  set members [dict get $::flops $root]
  set step [expr {max(1, [llength $members] / 300)}]
  set times {}
  for {set index 0} {$index < [llength $members]} {incr index $step} {
    set time [arrival [get_pins [[lindex $members $index] getName]/CLK] func_SS $clock]
    if {$time ne ""} { lappend times $time }
  }
  mean $times
}
proc sram_latency {root} {
  set times {}
  dict for {name gate_data} $::sram_gates {
    if {[dict get $gate_data root] ne $root} continue
    lappend times [arrival [get_pins [[dict get $gate_data macro] getName]/clk] func_SS core_clk]
  }
  mean $times
}
proc add_delay {root branch count} {
  set name [[root_net $root] getName]
  for {set index 0} {$index < $count} {incr index} {
    if {$branch eq "sram"} {
      set loads [list [get_pins sram_clock_${root}_root/A]]
    } else {
      set loads {}
      foreach term [[root_net $root] getITerms] {
        set inst [[$term getInst] getName]
        if {[$term isOutputSignal] || $inst eq "sram_clock_${root}_root" || [string match ${root}_sram_delay* $inst]} continue
        lappend loads [get_pins $inst/[[$term getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [get_nets $name] -load_pins $loads \
      -buffer_name ${root}_${branch}_delay -net_name ${root}_${branch}_delay
  }
}
set offset $::env(SRAM_CLOCK_OFFSET)
set tolerance $::env(CTS_ROOT_TOLERANCE)
for {set round 0} {$round < 12} {incr round} {
  set latencies {}
  foreach root [dict keys $roots] { dict set latencies $root [root_latency $root] }
  set srams {}
  foreach root [dict keys $sram_buffers] { dict set srams $root [sram_latency $root] }
  # the register target must leave every SRAM branch room to come the offset earlier
  set target [tcl::mathfunc::max {*}[dict values $latencies] {*}[lmap time [dict values $srams] { expr {$time + $offset} }]]
  puts "cts: registers [dict map {root time} $latencies { format %.1f $time }], SRAMs [dict map {root time} $srams { format %.1f $time }] at SS"
  set added 0
  dict for {root time} $latencies {
    set count [expr {round(($target - $time) / 25.0)}]
    if {$target - $time < $tolerance || $count < 1} continue
    add_delay $root registers $count
    incr added
  }
  dict for {root time} $srams {
    set count [expr {int(($target - $offset - $time) / 25.0)}]
    if {$count < 1} continue
    add_delay $root sram $count
    incr added
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}

proc input_register_latency {macro} {
  set times {}
  foreach pin [get_fanin -startpoints_only -to [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]] {
    if {![string match */CLK [get_full_name $pin]]} continue
    set time [arrival $pin func_SS core_clk]
    if {$time ne ""} { lappend times $time }
  }
  mean $times
}
set handle [open $::env(REPORTS)/cts_sram_clocks.rpt w]
puts $handle [format "%-34s %12s %12s %10s" gate registers_ps sram_ps early_ps]
dict for {name gate_data} $sram_gates {
  set macro [dict get $gate_data macro]
  set registers [input_register_latency $macro]
  set sram [arrival [get_pins [$macro getName]/clk] func_SS core_clk]
  puts $handle [format "%-34s %12.1f %12.1f %10.1f" $name $registers $sram [expr {$registers - $sram}]]
}
close $handle

# timing repair behind the trees
# port budgets count from the registers' mean arrival, so the SDCs are read again now that the trees stand
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# shift balance
# In shift the scan clock reaches the rise and control muxes over wires of their own, so the
# control domain stood 60 ps off the rest of the rise group. The earlier mux input is delayed.
proc shift_latency {root} {
  set members [dict get $::flops $root]
  set step [expr {max(1, [llength $members] / 300)}]
  set times {}
  for {set index 0} {$index < [llength $members]} {incr index $step} {
    set time [arrival [get_pins [[lindex $members $index] getName]/CLK] shift_SS scan_clk]
    if {$time ne ""} { lappend times $time }
  }
  mean $times
}
set rise_shift [shift_latency rise]
set control_shift [shift_latency control]
set early_root [expr {$rise_shift < $control_shift ? "rise" : "control"}]
set count [expr {round(abs($rise_shift - $control_shift) / 25.0)}]
puts [format "cts: shift rise %.1f control %.1f at SS, %d delay buffers on the %s mux's scan input" \
  $rise_shift $control_shift $count $early_root]
set scan_pin [get_pins [[dict get $roots $early_root] getName]/B1]
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [get_nets -of_objects $scan_pin] -load_pins [list $scan_pin] \
    -buffer_name shift_${early_root}_delay -net_name shift_${early_root}_delay
}
detailed_placement
estimate_parasitics -placement
report_scenes $::env(REPORTS)/cts_before_repair.rpt
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes $::env(REPORTS)/cts_summary.rpt
report_clock_skew >> $::env(REPORTS)/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/cts_summary.rpt
report_design_area >> $::env(REPORTS)/cts_summary.rpt

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
