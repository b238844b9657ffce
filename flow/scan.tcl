source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/place.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set per_group [expr {$chain_count / 2}]

# clock roots
set root_nets {}
foreach {root mux} {rise u_rise_mux fall u_fall_mux control u_control_mux} {
  set inst [$block findInst u_clock_control.$mux]
  if {$inst eq "NULL"} { set inst [$block findInst u_clock_control/$mux] }
  if {$inst eq "NULL"} { error "no clock mux $mux" }
  dict set root_nets $root [[$inst findITerm Y] getNet]
}
proc root_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    dict for {root root_net} $::root_nets {
      if {$net eq $root_net} { return $root }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] in $::clock_gate_masters ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}
set clock_gate_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ICG* [$master getName]]} { lappend clock_gate_masters [$master getName] }
  }
}

# synchronizer instances, by the name their module is given in the RTL
set sync_names {}
foreach file $::env(RTL_FILES) {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline "\\m$::env(SYNC_MODULE)\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
    if {$name ni $sync_names} { lappend sync_names $name }
  }
}

# scan flops
set flops {}
set syncs {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set root [root_of [[$inst findITerm CLK] getNet]]
  if {$root eq ""} { error "$name is on no clock root" }
  set box [$inst getBBox]
  dict set flops $name [dict create inst $inst root $root \
    x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[regexp {^(.*)[./][^./]+$} $name -> parent] && [regexp {([^./]+)$} $parent -> leaf] && $leaf in $sync_names} {
    dict lappend syncs $parent $name
  }
}
puts "scan: [dict size $flops] flops, [dict size $syncs] synchronizers"

# synchronizer stages in data order, each stage read by the next through buffers or inverters at most
proc feeding_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} { return [$source getName] }
    if {[llength [$source getITerms]] > 4} { return "" }
    set term [$source findITerm A]
    if {$term eq "NULL"} { return "" }
    set net [$term getNet]
  }
  return ""
}
set sync_stages {}
dict for {parent names} $syncs {
  set feeders {}
  foreach name $names { dict set feeders $name [feeding_flop [dict get $flops $name inst]] }
  set first {}
  foreach name $names {
    if {[dict get $feeders $name] ni $names} { lappend first $name }
  }
  if {[llength $first] != 1} { error "synchronizer $parent has no single first stage: $first" }
  set order $first
  while {[llength $order] < [llength $names]} {
    set next {}
    dict for {name feeder} $feeders { if {$feeder eq [lindex $order end]} { set next $name } }
    if {$next eq ""} { error "synchronizer $parent breaks after [lindex $order end]" }
    lappend order $next
  }
  dict set sync_stages $parent $order
}

# shift groups
# chains 0 to 7 take the rise and control roots, 8 to 15 the fall root
proc group_of {root} { expr {$root eq "fall" ? "fall" : "rise"} }
proc group_sizes {} {
  set sizes {rise 0 fall 0}
  dict for {name flop} $::flops { dict incr sizes [group_of [dict get $flop root]] }
  return $sizes
}

# evening the groups
# flops clocked straight from the larger core root move to the smaller one, those that sit among the
# other root's flops first. Both roots carry core_clk in function mode, so only the shift edge changes.
set sizes [group_sizes]
set gap [expr {[dict get $sizes rise] - [dict get $sizes fall]}]
if {abs($gap) > 8} {
  lassign [expr {$gap > 0 ? {rise fall} : {fall rise}}] from to
  set least [expr {(abs($gap) - 8 + 1) / 2}]
  set most [expr {(abs($gap) + 8) / 2}]
  set in_sync {}
  dict for {parent order} $sync_stages { lappend in_sync {*}$order }

  # a whole gated group, where one fits
  set moved_gate ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} continue
    if {[[$inst findITerm CLK] getNet] ne [dict get $root_nets $from]} continue
    set count 0
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[string match SDFH* [[[$term getInst] getMaster] getName]]} { incr count }
    }
    if {$count >= $least && $count <= $most} { set moved_gate $inst; break }
  }
  if {$moved_gate ne ""} {
    set clock [$moved_gate findITerm CLK]
    $clock disconnect
    $clock connect [dict get $root_nets $to]
    foreach term [[[$moved_gate findITerm GCLK] getNet] getITerms] {
      set name [[$term getInst] getName]
      if {[dict exists $flops $name]} { dict set flops $name root $to }
    }
    puts "scan: gate [$moved_gate getName] moved from $from to $to"
  } else {
    set bin 20.0
    set counts {}
    dict for {name flop} $flops {
      set key [expr {int([dict get $flop x] / $bin)}],[expr {int([dict get $flop y] / $bin)}]
      dict incr counts $key,[group_of [dict get $flop root]]
    }
    set candidates {}
    dict for {name flop} $flops {
      if {[dict get $flop root] ne $from || $name in $in_sync} continue
      if {[[[dict get $flop inst] findITerm CLK] getNet] ne [dict get $root_nets $from]} continue
      set column [expr {int([dict get $flop x] / $bin)}]
      set row [expr {int([dict get $flop y] / $bin)}]
      set here 0
      set there 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [expr {$column + $dx}],[expr {$row + $dy}]
          if {[dict exists $counts $key,$from]} { incr here [dict get $counts $key,$from] }
          if {[dict exists $counts $key,$to]} { incr there [dict get $counts $key,$to] }
        }
      }
      lappend candidates [list [expr {double($there) / ($here + $there)}] $name]
    }
    set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
    if {[llength $candidates] < $least} { error "only [llength $candidates] flops can move from $from" }
    foreach candidate [lrange $candidates 0 [expr {$least - 1}]] {
      set name [lindex $candidate 1]
      set clock [[dict get $flops $name inst] findITerm CLK]
      $clock disconnect
      $clock connect [dict get $root_nets $to]
      dict set flops $name root $to
    }
    puts "scan: $least flops moved from the $from root to the $to root"
  }
}
set sizes [group_sizes]
puts "scan: rise group [dict get $sizes rise] flops, fall group [dict get $sizes fall]"

# units of a single flop or of one synchronizer's stages
set units {}
set in_sync {}
dict for {parent order} $sync_stages {
  set head [dict get $flops [lindex $order 0]]
  lappend units [dict create names $order x [dict get $head x] y [dict get $head y] group [group_of [dict get $head root]]]
  lappend in_sync {*}$order
  foreach name $order {
    if {[group_of [dict get $flops $name root]] ne [group_of [dict get $head root]]} { error "synchronizer $parent spans both groups" }
  }
}
dict for {name flop} $flops {
  if {$name in $in_sync} continue
  lappend units [dict create names [list $name] x [dict get $flop x] y [dict get $flop y] group [group_of [dict get $flop root]]]
}

# chains by location
# each group is cut into sectors around the mouth of the scan pins' channel, and every chain runs out
# along one half of its sector and back along the other, so that head and tail end near the pins
set pin_x 0.0
set port_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr port_count
  }
}
set centre_x [expr {$pin_x / $port_count}]
# the mouth: the lowest macro edge beside the pins
set centre_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) < $centre_x - 30 || [$box xMin] / double($dbu) > $centre_x + 30} continue
  set centre_y [expr {min($centre_y, [$box yMin] / double($dbu))}]
}
set band 3.5
proc angle_of {unit} {
  set angle [expr {atan2($::centre_y - [dict get $unit y], [dict get $unit x] - $::centre_x)}]
  expr {$angle < -acos(0) ? $angle + 4 * acos(0) : $angle}
}
proc radius_of {unit} { expr {hypot([dict get $unit x] - $::centre_x, [dict get $unit y] - $::centre_y)} }
proc serpentine {units outward} {
  set rows {}
  foreach unit $units { dict lappend rows [expr {int([radius_of $unit] / $::band)}] $unit }
  set order {}
  set forward 1
  foreach row [lsort -integer [expr {$outward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    set keyed [lmap unit [dict get $rows $row] { list [angle_of $unit] $unit }]
    set sorted [lsort -real [expr {$forward ? "-increasing" : "-decreasing"}] -index 0 $keyed]
    foreach pair $sorted { lappend order [lindex $pair 1] }
    set forward [expr {!$forward}]
  }
  return $order
}

set chains {}
foreach group {rise fall} first [list 0 $per_group] {
  set members [lmap unit $units { expr {[dict get $unit group] eq $group ? $unit : [continue]} }]
  set keyed [lmap unit $members { list [angle_of $unit] $unit }]
  set members [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  set total [dict get $sizes $group]
  set sectors {}
  set current {}
  set count 0
  set deferred {}
  set sector 0
  set target [expr {$total / $per_group + ($sector < $total % $per_group)}]
  foreach unit $members {
    set size [llength [dict get $unit names]]
    if {$count + $size > $target && $sector < $per_group - 1} {
      lappend deferred $unit
      continue
    }
    lappend current $unit
    incr count $size
    if {$count == $target && $sector < $per_group - 1} {
      lappend sectors $current
      incr sector
      set target [expr {$total / $per_group + ($sector < $total % $per_group)}]
      set current $deferred
      set count 0
      foreach unit $deferred { incr count [llength [dict get $unit names]] }
      set deferred {}
    }
  }
  lappend sectors [concat $current $deferred]
  set chain $first
  foreach units_here $sectors {
    set keyed [lsort -real -index 0 [lmap unit $units_here { list [angle_of $unit] $unit }]]
    set half [expr {[llength $keyed] / 2}]
    set out [lmap pair [lrange $keyed 0 [expr {$half - 1}]] { lindex $pair 1 }]
    set back [lmap pair [lrange $keyed $half end] { lindex $pair 1 }]
    set names {}
    foreach unit [concat [serpentine $out 1] [serpentine $back 0]] { lappend names {*}[dict get $unit names] }
    dict set chains $chain $names
    incr chain
  }
}

# stitching
# SI reads the previous flop's QN, so every stage inverts. scan_out keeps its port buffer, which read a tie.
proc remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] > ($driver ne "NULL")} return
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} return
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}
dict for {chain names} $chains {
  # each scan input reaches its chain through a buffer of its own, placed below the pin
  set in_term [$block findBTerm scan_in\[$chain\]]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$chain]
    $in_term connect $in_net
  }
  set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect $in_net
  $in_net setDoNotTouch 1
  [$in_buffer findITerm Y] connect $previous
  set in_box [[lindex [$in_term getBPins] 0] getBBox]
  $in_buffer setLocation [$in_box xMin] [expr {round(($centre_y - 1.0) * $dbu)}]
  $in_buffer setPlacementStatus PLACED
  foreach name $names {
    set inst [dict get $flops $name inst]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    if {$old ne "NULL"} { remove_dead $old }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    remove_dead $old
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  # the buffer stood beside the tie, anywhere in the core, so it moves to the channel's mouth below the pin
  set box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {round(($centre_y - 1.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
}

# chain description
# a flop marked inverted holds the complement of the bit shifted in at scan_in
set handle [open $::env(RESULTS)/scan_chains.txt w]
puts $handle "# chain position instance root synchronizer stage inverted"
set stage_of {}
dict for {parent order} $sync_stages {
  set index 1
  foreach name $order { dict set stage_of $name [list $parent $index]; incr index }
}
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    lassign [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : {- 0}}] parent stage
    puts $handle [join [list $chain $position $name [dict get $flops $name root] $parent $stage [expr {$position % 2}]] "\t"]
    incr position
  }
}
close $handle
dict for {chain names} $chains {
  puts "scan: chain $chain [llength $names] flops, scan_out[expr {[llength $names] % 2 ? {} : { not}}] inverted"
}

# new nets meet their limits, then legal places
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

write_db $::env(RESULTS)/scan.odb
write_def $::env(RESULTS)/scan.def
write_verilog $::env(RESULTS)/scan.v
