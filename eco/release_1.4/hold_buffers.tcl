# release 1.4: hold buffers on release 1.3's routed database at each internal endpoint that keeps
# under ECO_HOLD_MARGIN ps of hold in sign-off's parasitics, so that every internal path keeps the
# margin for the chip (doc/specification.rst, "Margins for the chip"); START_SPEF is release 1.3's
# layout extracted with the kit's via resistance (scripts/extract.tcl), and START_ENDS lists the
# files of internal hold paths under 30 ps that scripts/margin_paths.tcl wrote from it, one mode and
# corner a session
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes {func_SS shift_SS func_FF shift_FF}
set margin $::env(ECO_HOLD_MARGIN)
set hold_master $::env(HOLD_BUFFER)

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

# the endpoints under the margin in any mode and corner, with their worst slack
set short {}
set files 0
foreach file $::env(START_ENDS) {
  incr files
  set handle [open $file]
  foreach line [split [string trimright [read $handle] \n] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 0]]} {
      error "eco: unread line in $file: $line"
    }
    lassign $fields slack from to
    if {$slack >= $margin} continue
    if {![dict exists $short $to] || $slack < [dict get $short $to]} {
      dict set short $to $slack
    }
  }
  close $handle
}
if {$files != 4} {
  error "eco: $files files of hold paths, not 4"
}
puts "eco: [dict size $short] internal endpoints under $margin ps of hold"

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set origin_before([$inst getName]) [$inst getOrigin]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# one buffer before each short endpoint, beside its pin; the legalizer then moves only the new cells
set added {}
set plan_rows {}
set index 0
foreach to [lsort [dict keys $short]] {
  set slash [string last / $to]
  set inst [$block findInst [string range $to 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco: no instance for $to" }
  set iterm [$inst findITerm [string range $to [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "eco: no pin $to" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "eco: $to has no shape" }
  # macro pins lie on the macro's edge, so the buffer goes into the rows outside it
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set left [expr {$x - [$box xMin]}]
    set right [expr {[$box xMax] - $x}]
    set x [expr {$left <= $right ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  }
  set buffer [insert_buffer -buffer_cell $hold_master -load_pins [list $to] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_${index}_net]
  lappend added $buffer
  lappend plan_rows [list $to [dict get $short $to] [get_full_name $buffer]]
  incr index
}

set locked {}
foreach inst [$block getInsts] {
  if {[info exists master_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# no cell of 1.3 moved or changed, and the nets whose pins changed are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists origin_before($name)] && ([$inst getOrigin] ne $origin_before($name)
      || [[$inst getMaster] getName] ne $master_before($name))} {
    error "eco: $name of 1.3 moved or changed"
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
puts "eco: [llength $added] hold buffers, [llength $dirty_nets] nets to route: [join [lsort $dirty_nets] { }]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt

filler_placement -prefix ECO4_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

set handle [open $::env(REPORTS)/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$markers > 0} {
  error "eco: $markers router markers left, see $::env(REPORTS)/eco_drc.rpt"
}

set handle [open $::env(REPORTS)/eco_hold_buffers.rpt w]
puts $handle "# endpoint, worst hold slack before in ps over both modes at SS and FF, buffer ($hold_master); margin $margin ps"
foreach row $plan_rows {
  puts $handle [format "%-60s %6.1f  %s" {*}$row]
}
close $handle

file copy -force $::env(START_CHAINS) $::env(RESULTS)/scan_chains.txt
file copy -force $::env(START_SPARES) $::env(RESULTS)/spares.tsv
write_db $::env(RESULTS)/eco.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# this session's extraction leaves the cuts without resistance, so final.spef comes from
# scripts/extract.tcl after this stage; the summary's slacks are from that of 1.3 plus the new nets'
# estimates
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
if {$unrouted > 0} {
  error "eco: $unrouted nets without wires"
}
puts "eco: [llength $added] hold buffers added, [llength $dirty_nets] nets changed, $markers router markers;\
  worst setup/hold slack in ps before, in sign-off's parasitics: $slacks_before"
