source $::env(FLOW_DIR)/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {func_SS shift_SS func_FF shift_FF}

proc worst_slacks {} {
  set slacks {}
  foreach scene $::scenes {
    lappend slacks [format "%s %.1f/%.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return [join $slacks ", "]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the input pin on NET that starts the scan path into FLOP's SI, through any buffers
proc scan_entry {net flop} {
  set target [$flop findITerm SI]
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [scan_entry $next $flop] ne "NULL"} { return $iterm }
    }
  }
  return NULL
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  $net setSigType SIGNAL
  return $net
}

proc new_inst {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: instance $name exists or $master is unknown" }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added_insts $inst
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# timing of 1.0's layout
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(START_SPEF)
}
report_scenes $::env(REPORTS)/eco_start.rpt
set slacks_before [worst_slacks]

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set origin_before([$inst getName]) [$inst getOrigin]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# objects of the fix, found by name and connection
set req_stage2 [find_inst {u_register_port.u_req_sync.stage2$_DFF_P_}]
set core_ack [find_inst {u_register_port.core_ack$_DFFE_PP_}]
set req_seen_n [net_of $req_stage2 QN]
set ack_next [net_of $core_ack D]
set ack_gate [[$ack_next getFirstOutput] getInst]
set ack_input NULL
foreach iterm [$req_seen_n getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $ack_gate} {
    set ack_input $iterm
  } elseif {[$iterm isInputSignal] && $inst ne $req_stage2} {
    lappend req_seen_other $iterm
  }
}
# core_ack's next state is ~rst & req_seen, so its gate is a NOR of the reset and req_seen_n
if {$ack_input eq "NULL" || ![string match NOR2* [[$ack_gate getMaster] getName]]} {
  error "eco: core_ack's D is not a NOR2 of req_seen_n"
}

# its other input is the core reset, which is the inverted output of the reset synchronizer's
# last stage, through buffers
set reset_stage2 [find_inst {u_core_reset.u_sync.stage2$_DFF_P_}]
set core_reset NULL
foreach iterm [$ack_gate getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $ack_input} { set core_reset [$iterm getNet] }
}
set net $core_reset
while {$net ne "NULL" && $net ne [net_of $reset_stage2 QN]} {
  set driver [$net getFirstOutput]
  set net [expr {$driver ne "NULL" && [is_buffer [$driver getInst]] ? [net_of [$driver getInst] A] : "NULL"}]
}
if {$net eq "NULL"} { error "eco: the other input of [$ack_gate getName] is not the core reset" }
set core_ack_n [net_of $core_ack QN]

# the rest of req_seen_n's loads must be the scan path to the chain's next flop
set chains_in [open $::env(START_CHAINS)]
set chain_rows {}
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
  if {[string index $line 0] eq "#"} { set chain_header $line; continue }
  lappend chain_rows [split $line "\t"]
}
close $chains_in
proc chain_next {name} {
  set rows $::chain_rows
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    set row [lindex $rows $index]
    set next [lindex $rows [expr {$index + 1}]]
    if {[string map {\\ {}} [lindex $row 2]] eq [string map {\\ {}} $name] && [lindex $next 0] eq [lindex $row 0]} {
      return [list [lindex $row 0] [lindex $next 2]]
    }
  }
  error "eco: $name is not followed by a flop of its chain"
}
lassign [chain_next [$req_stage2 getName]] sync_chain next_name
set sync_next [find_inst $next_name]
set sync_entry [scan_entry $req_seen_n $sync_next]
if {$sync_entry eq "NULL"} { error "eco: no scan path from [$req_stage2 getName] to $next_name" }
foreach iterm $req_seen_other {
  if {$iterm ne $sync_entry} {
    error "eco: req_seen_n also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# the control reset after its input buffer
set reset_port_net [[$block findBTerm ctrl_rst_n] getNet]
set reset_net NULL
foreach iterm [$reset_port_net getITerms] {
  if {[is_buffer [$iterm getInst]]} { set reset_net [net_of [$iterm getInst] Y] }
}
if {$reset_net eq "NULL"} { error "eco: no input buffer on ctrl_rst_n" }

# the leaf of the core tree that clocks the request synchronizer, which no clock gate may control
set leaf [net_of $req_stage2 CLK]
set net $leaf
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco: the clock of [$req_stage2 getName] has no driver" }
  set master [[$driver getInst] getMaster]
  if {[string match ICG* [$master getName]]} { error "eco: a clock gate controls [$leaf getName]" }
  if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
    set net [net_of [$driver getInst] A]
  } else {
    break
  }
}
if {[[$driver getInst] getName] ne "u_clock_control.u_rise_mux"} {
  error "eco: [$leaf getName] comes from [[$driver getInst] getName], not the rise root"
}
set scan_enable [net_of $req_stage2 SE]

global_route -start_incremental

# new cells of the fix; the flops copy the request synchronizer's master, so they have its
# threshold and drive
set flop_master [[$req_stage2 getMaster] getName]
set added_insts {}
lassign [centre $req_stage2] x y
set stage1 [new_inst $flop_master {u_register_port.u_control_sync.stage1$_DFF_P_} $x $y]
set stage2 [new_inst $flop_master {u_register_port.u_control_sync.stage2$_DFF_P_} $x $y]
set stage_inverter [new_inst INVx1_ASAP7_75t_R eco_reset_order_inv $x $y]
lassign [centre $ack_gate] x y
set live_gate [new_inst OR2x2_ASAP7_75t_R eco_reset_order_or $x $y]
lassign [centre $core_ack] x y
set ack_next_gate [new_inst AOI21x1_ASAP7_75t_R eco_reset_order_aoi $x $y]

# the control reset pin's synchronizer; a flop's value is the inverse of its QN
[$stage1 findITerm D] connect $reset_net
set released_0 [new_net eco_reset_order_qn_0]
[$stage1 findITerm QN] connect $released_0
[$stage_inverter findITerm A] connect $released_0
set stage2_d [new_net eco_reset_order_d_1]
[$stage_inverter findITerm Y] connect $stage2_d
[$stage2 findITerm D] connect $stage2_d
set released_n [new_net eco_reset_order_qn_1]
[$stage2 findITerm QN] connect $released_n
foreach flop [list $stage1 $stage2] {
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect $scan_enable
}

# req_live_n = req_seen_n | ~control_released, and the NOR then gives ~rst & req_live to access
set live_net [new_net eco_reset_order_req_live_n]
[$live_gate findITerm A] connect $req_seen_n
[$live_gate findITerm B] connect $released_n
[$live_gate findITerm Y] connect $live_net
$ack_input disconnect
$ack_input connect $live_net

# core_ack's next state without its reset: req_live & (core_ack | ~rst)
set ack_d [new_net eco_reset_order_ack_d]
[$ack_next_gate findITerm A1] connect $core_reset
[$ack_next_gate findITerm A2] connect $core_ack_n
[$ack_next_gate findITerm B] connect $live_net
[$ack_next_gate findITerm Y] connect $ack_d
[$core_ack findITerm D] disconnect
[$core_ack findITerm D] connect $ack_d

# scan: the synchronizer follows the request synchronizer in its chain
[$stage1 findITerm SI] connect $req_seen_n
[$stage2 findITerm SI] connect $released_0
$sync_entry disconnect
$sync_entry connect $released_n

# free sites beside the new cells: each takes the nearest run of abutting fill in its row that is
# wide enough, and what is left of the run is filled again after routing
set fill_masters $::env(FILL_CELLS)
set fill_at {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getLocation] x y
    dict set fill_at $y,$x $inst
  }
}
set reach [expr {20 * $dbu}]
set removed_fill {}
foreach cell $added_insts {
  lassign [$cell getLocation] target_x target_y
  set width [[$cell getMaster] getWidth]
  set best {}
  dict for {key fill} $fill_at {
    lassign [$fill getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance > $reach || ($best ne {} && $distance >= [lindex $best 0])} continue
    set run [list $fill]
    set end [expr {$x + [[$fill getMaster] getWidth]}]
    while {$end - $x < $width && [dict exists $fill_at $y,$end]} {
      set next [dict get $fill_at $y,$end]
      lappend run $next
      set end [expr {$end + [[$next getMaster] getWidth]}]
    }
    if {$end - $x >= $width} {
      set best [list $distance $run]
    }
  }
  if {$best eq {}} { error "eco: no free sites within 20 um of [$cell getName]" }
  set run [lindex $best 1]
  lassign [[lindex $run 0] getLocation] x y
  $cell setOrient [[lindex $run 0] getOrient]
  foreach fill $run {
    lassign [$fill getLocation] fill_x fill_y
    dict unset fill_at $fill_y,$fill_x
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
check_placement
set handle [open $::env(REPORTS)/eco_cells.rpt w]
foreach inst $added_insts {
  lassign [$inst getLocation] x y
  puts $handle [format "%-48s %-20s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $handle "fill removed: [join $removed_fill { }]"
close $handle

# wires of nets whose pins changed or moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists origin_before($name)] && [$inst getOrigin] ne $origin_before($name)} {
    incr moved
  }
}
if {$moved > 0} { error "eco: $moved cells of 1.0 moved in legalization" }
set dirty_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || [net_pins $net] ne $pins_before($name)} {
    lappend dirty_nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco: [llength $added_insts] cells added, [llength $removed_fill] fill cells removed, [llength $dirty_nets] nets changed:\
  [join $dirty_nets { }]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# stop before the database is written if the router left markers
set handle [open $::env(REPORTS)/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  error "eco: $markers router markers left, see $::env(REPORTS)/eco_drc.rpt"
}

# chain description with the new flops; a flop marked inverted holds the complement of the bit
# shifted in at scan_in
set rows_out {}
foreach row $chain_rows {
  lappend rows_out $row
  if {[lindex $row 2] eq [$req_stage2 getName]} {
    lappend rows_out [list $sync_chain - [$stage1 getName] rise u_register_port.u_control_sync 1 -]
    lappend rows_out [list $sync_chain - [$stage2 getName] rise u_register_port.u_control_sync 2 -]
  }
}
set handle [open $::env(RESULTS)/scan_chains.txt w]
puts $handle $chain_header
set positions {}
foreach row $rows_out {
  set chain [lindex $row 0]
  set position [expr {[dict exists $positions $chain] ? [dict get $positions $chain] : 0}]
  dict set positions $chain [expr {$position + 1}]
  set row [lreplace $row 1 1 $position]
  puts $handle [join [lreplace $row 6 6 [expr {$position % 2}]] "\t"]
}
close $handle

write_db $::env(RESULTS)/eco.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS)/final.spef
}
report_scenes $::env(REPORTS)/eco_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/eco_summary.rpt
report_design_area >> $::env(REPORTS)/eco_summary.rpt

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}
      && [$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set handle [open $::env(REPORTS)/eco_summary.rpt a]
puts $handle "Unrouted nets $unrouted"
close $handle
foreach scene $scenes side {max max min min} {
  report_checks -scenes $scene -path_delay $side -group_path_count 3 -format full_clock_expanded \
    > $::env(REPORTS)/eco_${scene}_$side.rpt
}

# paths through the fix
set handle [open $::env(REPORTS)/eco_fix_paths.rpt w]
close $handle
foreach scene $scenes side {max max min min} {
  foreach flop [list $req_stage2 $stage1 $stage2 $core_ack] {
    report_checks -scenes $scene -path_delay $side -from [$flop getName]/CLK -format full \
      >> $::env(REPORTS)/eco_fix_paths.rpt
  }
}
puts "eco: [llength $added_insts] cells added, [llength $removed_fill] fill cells removed and put back,\
  [llength $dirty_nets] nets changed, $markers router markers;\
  worst setup/hold slack in ps before: $slacks_before; after: [worst_slacks]"
