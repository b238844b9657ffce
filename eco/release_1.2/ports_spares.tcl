# release 1.2: input port buffers to the free sites nearest their pins, and spare groups, by an ECO
# on release 1.1's routed database (doc/specification.rst, "Port buffers and spare cells"); pins,
# buffers, free sites and spare positions are found by query and planned by plan.py beside this file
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
# a buffer moves when it stands this much farther from its pin than the row site nearest the pin
set move_over [expr {10 * $dbu}]
# ports whose first cells are not port buffers of data: clocks, and pins held by case analysis
set kept_ports {core_clk ctrl_clk scan_clk test_mode scan_en}
set tie_master TIELOx1_ASAP7_75t_R

proc worst_slacks {} {
  set slacks {}
  foreach scene $::scenes {
    lappend slacks [format "%s %.1f/%.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return [join $slacks ", "]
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

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# timing of 1.1's layout
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(START_SPEF)
}
set slacks_before [worst_slacks]

foreach inst [$block getInsts] {
  set origin_before([$inst getName]) [$inst getOrigin]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# what the plan reads: rows, fill, the port buffers to move and the masters' widths
set fill_masters $::env(FILL_CELLS)
set layout_file $::env(RESULTS)/eco_layout.tsv
set handle [open $layout_file w]
puts $handle "# written by eco/release_1.2/ports_spares.tcl from [file tail $::env(START_DB)]"
puts $handle "dbu $dbu"
set site [[lindex [$block getRows] 0] getSite]
puts $handle "site [$site getWidth] [$site getHeight]"
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $handle "row [$box yMin] [$box xMin] [$box xMax] [$row getOrient]"
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $fill_masters [$master getName]] >= 0} {
    lassign [$inst getLocation] x y
    puts $handle "fill [$inst getName] $y $x [$master getWidth]"
  }
}
# the Manhattan distance from a point to the nearest row site
proc row_distance {x y} {
  set best {}
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best eq {} || $dx + $dy < $best} { set best [expr {$dx + $dy}] }
  }
  return $best
}
set buffer_rows {}
set kept {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in $kept_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "eco: input $port has no net" }
  set iterms [$net getITerms]
  # the unread palette bits have no buffer
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] != 1} { error "eco: input $port drives [llength $iterms] cells, not one port buffer" }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: input $port reaches [$buffer getName], which is no buffer"
  }
  lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] px py
  lassign [centre [$buffer getBBox]] bx by
  set distance [expr {abs($bx - $px) + abs($by - $py)}]
  set nearest [row_distance $px $py]
  if {$distance - $nearest > $move_over} {
    lappend buffer_rows [list $nearest [$buffer getName] $port $px $py [[$buffer getMaster] getWidth] $distance]
  } else {
    lappend kept [list $port [$buffer getName] $distance $nearest]
  }
}
# nearest pins first, so that the south edge's buffers take the sites beside their own pins
foreach row [lsort -integer -index 0 $buffer_rows] {
  lassign $row nearest inst port px py width
  puts $handle "buffer $inst $port $px $py $width"
}
foreach master [concat [list $tie_master] {SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R}] {
  set found [$db findMaster $master]
  if {$found eq "NULL"} { error "eco: no master $master" }
  puts $handle "master $master [$found getWidth]"
}
close $handle

set plan_file $::env(RESULTS)/eco_plan.tsv
if {[catch {exec python3 $::env(PLAN_SCRIPT) $layout_file $plan_file} message]} {
  error "eco: the plan failed: $message"
}
puts "eco: $message"

global_route -start_incremental

# the plan's moves and spares, each into the fill cells that it names
proc take_fill {names} {
  foreach name $names {
    set fill [$::block findInst $name]
    if {$fill eq "NULL"} { error "eco: fill cell $name is gone" }
    odb::dbInst_destroy $fill
    incr ::removed_fill
  }
}
proc new_inst {master name x y orient} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: instance $name exists or $master is unknown" }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set removed_fill 0
set moved_buffers {}
set spare_insts {}
set tie_insts {}
set handle [open $plan_file]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  if {[string index $line 0] eq "#"} continue
  set words [split $line "\t"]
  switch -- [lindex $words 0] {
    move {
      lassign $words - name x y orient
      take_fill [lrange $words 5 end]
      set inst [$block findInst $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved_buffers $inst
    }
    spare {
      lassign $words - group name master x y orient tie_name tie_x
      take_fill [lrange $words 9 end]
      set spare [new_inst $master $name $x $y $orient]
      set tie [new_inst $tie_master $tie_name $tie_x $y $orient]
      set tie_net [odb::dbNet_create $block ${name}_tie_lo]
      if {$tie_net eq "NULL"} { error "eco: net ${name}_tie_lo exists" }
      $tie_net setSigType SIGNAL
      [$tie findITerm L] connect $tie_net
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $tie_net
        }
      }
      # marked once connected, since a marked cell's pins can no longer be connected
      $spare setDoNotTouch 1
      $tie setDoNotTouch 1
      lappend spare_insts $spare
      lappend tie_insts $tie
    }
    default { error "eco: unknown plan line: $line" }
  }
}
close $handle
check_placement

# every spare input tied, and no spare output connected
foreach spare $spare_insts {
  foreach iterm [$spare getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      error "eco: [$spare getName]/[$mterm getName] is not tied"
    }
    if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      error "eco: [$spare getName]/[$mterm getName] is connected"
    }
  }
}

# no cell of 1.1 but the moved buffers may stand elsewhere
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists origin_before($name)] && [$inst getOrigin] ne $origin_before($name)} {
    if {[lsearch -exact $moved_buffers $inst] < 0} { error "eco: $name of 1.1 moved" }
    incr moved
  }
}
set dirty_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || [net_pins $net] ne $pins_before($name)}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $moved_buffers [$iterm getInst]] >= 0} { set changed 1 }
    }
  }
  if {$changed} {
    lappend dirty_nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts "eco: $moved port buffers moved, [llength $spare_insts] spares and [llength $tie_insts] ties added,\
  $removed_fill fill cells removed, [llength $dirty_nets] nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt

filler_placement -prefix ECO2_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

set handle [open $::env(REPORTS)/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  error "eco: $markers router markers left, see $::env(REPORTS)/eco_drc.rpt"
}

# the moved buffers and the spare map
set handle [open $::env(REPORTS)/eco_ports.rpt w]
puts $handle "# port buffer, port, distance from the pin before and after, nearest row site, in um"
foreach row $buffer_rows {
  lassign $row nearest name port px py width before
  set inst [$block findInst $name]
  lassign [centre [$inst getBBox]] bx by
  puts $handle [format "moved %-24s %-18s %8.2f %8.2f %8.2f" $name $port [expr {double($before) / $dbu}] \
    [expr {double(abs($bx - $px) + abs($by - $py)) / $dbu}] [expr {double($nearest) / $dbu}]]
}
foreach row $kept {
  lassign $row port name distance nearest
  puts $handle [format "kept  %-24s %-18s %8.2f %8.2f %8.2f" $name $port [expr {double($distance) / $dbu}] \
    [expr {double($distance) / $dbu}] [expr {double($nearest) / $dbu}]]
}
close $handle
set handle [open $::env(RESULTS)/spares.tsv w]
puts $handle "# generated by eco/release_1.2/ports_spares.tcl: group, instance, master, x and y of the lower left corner in um"
foreach inst [concat $spare_insts $tie_insts] {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  lassign [$inst getLocation] x y
  puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle

file copy -force $::env(START_CHAINS) $::env(RESULTS)/scan_chains.txt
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
# paths through the moved buffers
set handle [open $::env(REPORTS)/eco_port_paths.rpt w]
close $handle
foreach scene $scenes side {max max min min} {
  foreach inst $moved_buffers {
    report_checks -scenes $scene -path_delay $side -through [$inst getName]/Y -format full \
      >> $::env(REPORTS)/eco_port_paths.rpt
  }
}
puts "eco: $moved port buffers moved, [llength $spare_insts] spares and [llength $tie_insts] ties added,\
  $removed_fill fill cells removed and put back, [llength $dirty_nets] nets changed, $markers router markers;\
  worst setup/hold slack in ps before: $slacks_before; after: [worst_slacks]"
