source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS)/route.odb
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(NUM_CORES)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)

set scenes {func_SS shift_SS func_FF shift_FF}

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

# routed timing, from route's copy of its SPEF, since a repair overwrites final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS)/route.spef
}
report_scenes $::env(REPORTS)/eco_before_repair.rpt
set slacks_before [worst_slacks]

set repair_sides {}
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < $::env(ECO_SETUP_MARGIN)} { lappend repair_sides -setup }
  if {[worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} { lappend repair_sides -hold }
}
set repair_sides [lsort -unique $repair_sides]

if {$repair_sides eq {}} {
  # the routed layout and its files stay as they are
  file copy -force $::env(RESULTS)/route.odb $::env(RESULTS)/eco.odb
  foreach kind {def v spef} {
    file copy -force $::env(RESULTS)/route.$kind $::env(RESULTS)/final.$kind
  }
  file copy -force $::env(REPORTS)/route_drc.rpt $::env(REPORTS)/eco_drc.rpt
  set result "no repair needed, worst setup/hold slack in ps: $slacks_before"
} else {
  set block [ord::get_db_block]
  remove_fillers

  # cells and connections before the repair
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    set origin_before([$inst getName]) [$inst getOrigin]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }

  global_route -start_incremental

  # repair, with cells kept where they stand, since every move costs a rerouted net
  if {[llength $repair_sides] == 1} {
    set side_option $repair_sides
  } else {
    set side_option {}
  }
  repair_timing {*}$side_option -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_cell_moves -skip_placing_again

  # legalize new and resized cells only
  set added 0
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
      incr added
    } elseif {[[$inst getMaster] getName] ne $master_before($name)} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of nets whose pins changed or moved
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists origin_before($name)] || [$inst getOrigin] ne $origin_before($name)
        || [[$inst getMaster] getName] ne $master_before($name)} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [net_pins $net]
    set dirty [expr {![info exists pins_before([$net getName])] || $pins ne $pins_before([$net getName])}]
    foreach iterm [$net getITerms] {
      if {$dirty} {
        break
      }
      set dirty [dict exists $moved [[$iterm getInst] getName]]
    }
    set wire [$net getWire]
    if {$dirty && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "repair: $added cells added, $resized resized, wires of $rerouted nets removed"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(OR_SEED) -verbose 1
  check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # stop before eco.odb is written if the router left markers, or make would take the stage as done
  set handle [open $::env(REPORTS)/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$markers > 0} {
    error "eco: $markers router markers left, see $::env(REPORTS)/eco_drc.rpt"
  }

  write_db $::env(RESULTS)/eco.odb
  write_def $::env(RESULTS)/final.def
  write_verilog $::env(RESULTS)/final.v

  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(RESULTS)/final.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS)/final.spef
  }
  set result "$added cells added, $resized resized, $markers router markers;\
    worst setup/hold slack in ps before: $slacks_before; after: [worst_slacks]"
}

report_scenes $::env(REPORTS)/eco_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/eco_summary.rpt
report_design_area >> $::env(REPORTS)/eco_summary.rpt

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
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
puts "eco: $result"
