# release 1.3: delay buffers on the SRAM clock branches, by an ECO on release 1.2's routed database,
# so that every SRAM clock pin of the core domain lies within the skew target of its registers
# (doc/specification.rst, "SRAM clock branches"); the SRAM arrivals come from START_CLOCKS, the skew report
# of release 1.2's layout in func at SS
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {func_SS shift_SS func_FF shift_FF}
set delay_master BUFx4f_ASAP7_75t_R
set fast_master BUFx12f_ASAP7_75t_R
set fast_ps $::env(SRAM_FAST_STAGE_PS)
set skew_limit 60.0
set target_margin $::env(SRAM_SKEW_MARGIN)
set first_ps $::env(SRAM_FIRST_STAGE_PS)
set stage_ps $::env(SRAM_STAGE_PS)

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

# register spread and SRAM arrivals at SS from the skew report
set handle [open $::env(START_CLOCKS)]
set report [read $handle]
close $handle
if {![regexp -line {^mode func, corner SS, extracted wires$} $report]} {
  error "eco: $::env(START_CLOCKS) is no routed func SS report"
}
set latest {}
foreach root {rise fall} {
  if {![regexp -line "^$root\\s+\\d+\\s+\\S+\\s+\\S+\\s+(\\S+)\$" $report -> late]} {
    error "eco: no $root row in $::env(START_CLOCKS)"
  }
  lappend latest $late
}
set latest [tcl::mathfunc::max {*}$latest]
set target [expr {$latest - $skew_limit + $target_margin}]
set arrivals {}
foreach {- name arrival} [regexp -all -line -inline {^(\S+\.u_macro)\s+\S+\s+(\S+)\s+\S+$} $report] {
  dict set arrivals $name $arrival
}
if {[dict size $arrivals] != 20} {
  error "eco: [dict size $arrivals] SRAM rows in $::env(START_CLOCKS), not 20"
}
puts "eco: latest register [format %.1f $latest] ps, SRAM target [format %.1f $target] ps at SS"

# free sites: runs of fill cells in each row, with their instances
set fill_masters $::env(FILL_CELLS)
set runs {}
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
foreach y [dict keys $fill_by_row] {
  set start {}
  set end {}
  set members {}
  foreach fill [lsort -integer -index 0 [dict get $fill_by_row $y]] {
    lassign $fill x0 x1 inst
    if {$start ne {} && $x0 == $end} {
      set end $x1
      lappend members $inst
    } else {
      if {$start ne {}} { lappend runs [list $y $start $end $members] }
      set start $x0
      set end $x1
      set members [list $inst]
    }
  }
  if {$start ne {}} { lappend runs [list $y $start $end $members] }
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# the free run nearest a point that fits the width, taken whole and kept for later cells
proc take_site {x y width} {
  set best {}
  set best_distance {}
  set index 0
  foreach run $::runs {
    lassign $run ry rx0 rx1 members
    if {$rx1 - $rx0 >= $width} {
      set cx [expr {max($rx0, min($x - $width / 2, $rx1 - $width))}]
      set distance [expr {abs($cx - $x) + abs($ry - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
        set best_x $cx
      }
    }
    incr index
  }
  if {$best eq {}} { error "eco: no free run of width $width near $x $y" }
  lassign [lindex $::runs $best] ry rx0 rx1 members
  set site [[lindex [$::block getRows] 0] getSite]
  set step [$site getWidth]
  set best_x [expr {$rx0 + (($best_x - $rx0) / $step) * $step}]
  # the fill cells under the new cell go, the rest of the run stays free for the next cell
  set kept_left {}
  set kept_right {}
  foreach inst $members {
    lassign [$inst getLocation] fx fy
    set fx1 [expr {$fx + [[$inst getMaster] getWidth]}]
    if {$fx1 <= $best_x} {
      lappend kept_left $inst
    } elseif {$fx >= $best_x + $width} {
      lappend kept_right $inst
    } else {
      odb::dbInst_destroy $inst
      incr ::removed_fill
    }
  }
  set pieces {}
  if {[llength $kept_left]} {
    lassign [[lindex $kept_left end] getLocation] lx
    lappend pieces [list $ry $rx0 [expr {$lx + [[[lindex $kept_left end] getMaster] getWidth]}] $kept_left]
  }
  if {[llength $kept_right]} {
    lassign [[lindex $kept_right 0] getLocation] rx
    lappend pieces [list $ry $rx $rx1 $kept_right]
  }
  set ::runs [lreplace $::runs $best $best {*}$pieces]
  return [list $best_x $ry [dict get $::row_orient $ry]]
}

# each SRAM branch: a chain of delay buffers between its clock gate and the macro's clock pin
global_route -start_incremental
set removed_fill 0
set added {}
set plan_rows {}
foreach name [lsort [dict keys $arrivals]] {
  set arrival [dict get $arrivals $name]
  # the first buffer also takes the branch's wire from the clock gate, so it adds more than the rest
  # a branch that needs little gets one strong buffer, which adds least at FF and so costs least hold
  set needed [expr {$target - $arrival}]
  set master [$db findMaster $delay_master]
  if {$needed <= 0} {
    set stages 0
  } elseif {$needed <= $fast_ps} {
    set stages 1
    set master [$db findMaster $fast_master]
  } elseif {$needed <= $first_ps} {
    set stages 1
  } else {
    set stages [expr {1 + int(ceil(($needed - $first_ps) / $stage_ps))}]
  }
  lappend plan_rows [list $name $arrival $stages [$master getName]]
  if {$stages == 0} continue
  set macro [$block findInst $name]
  if {$macro eq "NULL"} { error "eco: no instance $name" }
  set pin [$macro findITerm clk]
  set net [$pin getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] gx gy
  set source $net
  set prefix sram_clock_delay_[string map {. _} [string range $name 0 end-8]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [take_site $gx $gy [$master getWidth]] x y orient
    set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
    if {$buffer eq "NULL"} { error "eco: instance ${prefix}_$stage exists" }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${prefix}_${stage}_out]
    if {$out eq "NULL"} { error "eco: net ${prefix}_${stage}_out exists" }
    $out setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out
    set source $out
    lappend added $buffer
  }
  $pin disconnect
  $pin connect $source
}
check_placement

# no cell of 1.2 moved, and the nets whose pins changed are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists origin_before($name)] && [$inst getOrigin] ne $origin_before($name)} {
    error "eco: $name of 1.2 moved"
  }
}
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
puts "eco: [llength $added] delay buffers on [llength [lsearch -all -index 2 -not $plan_rows 0]] SRAM branches,\
  $removed_fill fill cells removed, [llength $dirty_nets] nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt

filler_placement -prefix ECO3_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

set handle [open $::env(REPORTS)/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  error "eco: $markers router markers left, see $::env(REPORTS)/eco_drc.rpt"
}

set handle [open $::env(REPORTS)/eco_sram_clocks.rpt w]
puts $handle "# SRAM, arrival at SS before in ps, delay buffers and their cell; target [format %.1f $target] ps"
foreach row $plan_rows {
  lassign $row name arrival stages master
  puts $handle [format "%-26s %8.1f %3d %s" $name $arrival $stages [expr {$stages ? $master : "-"}]]
}
close $handle

file copy -force $::env(START_CHAINS) $::env(RESULTS)/scan_chains.txt
file copy -force $::env(START_SPARES) $::env(RESULTS)/spares.tsv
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
puts "eco: [llength $added] delay buffers added, $removed_fill fill cells removed and put back,\
  [llength $dirty_nets] nets changed, $markers router markers;\
  worst setup/hold slack in ps before: $slacks_before; after: [worst_slacks]"
