source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# macros by wrapper name
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # flops are counted at the size of the scan flops that replace them below
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {![regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
      error "macro [$inst getName] is not inside a wrapper"
    }
    dict set macros $wrapper $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach name {original_s0_b0 original_s1_b0 recon_s0_b3 recon_s1_b3 escape_0 index_0} {
  if {![dict exists $macros u_$name]} { error "no macro under u_$name" }
}
set wide [dict get $macros u_original_s0_b0]
set wide_width [microns [[$wide getMaster] getWidth]]
set wide_height [microns [[$wide getMaster] getHeight]]
set narrow [dict get $macros u_index_0]
set narrow_width [microns [[$narrow getMaster] getWidth]]
set narrow_height [microns [[$narrow getMaster] getHeight]]

set site_width 0.054
set row_height 0.27
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set min_channel $::env(MIN_CHANNEL_WIDTH)

# outline
# taps are counted from the outline they land in, so the size is found in two passes
set tap_area 0.0
foreach pass {1 2} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
  set height [expr {sqrt($core_area * $aspect)}]
  set width [expr {$height / $aspect}]
  set rows [expr {round($height / $row_height)}]
  set tap_area [expr {$rows * (2 + $width / (2.0 * $::env(TAPCELL_DISTANCE))) * 0.108 * 0.27}]
}
# sixteen macros across the north edge (two columns and seven pairs) and eight channels
set least_width [expr {16 * $wide_width + 8 * $min_channel}]
set least_height [expr {max($::env(MIN_CORE_HEIGHT), 2 * $wide_height)}]
if {$width < $least_width || $height < $least_height} {
  set height [expr {max($least_height, $least_width * $aspect)}]
  set width [expr {$height / $aspect}]
  puts [format "floorplan: the U needs %.1f x %.1f um, utilization falls to %.1f%% against %.0f%%" \
    $width $height [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($width * $height)}] \
    $::env(CORE_UTILIZATION)]
}
set height [snap $height $row_height]
set width [snap [expr {$height / $aspect}] $site_width]
initialize_floorplan -site $::env(PLACE_SITE) -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# channels
# Back-to-back macros keep a small gap: snapped edges 0.02 um apart broke
# metal spacing between their obstructions.
set pair_gap [snap 0.3 $site_width]
set channel [snap_down [expr {($width - 16 * $wide_width - 7 * $pair_gap) / 8.0}] $site_width]
puts [format "floorplan: core %.3f x %.3f um, channels %.3f um, cells %.1f um2, macros %.1f um2" \
  $width $height $channel $cell_area $macro_area]

# macros in a U
# fakeram pins sit on the left edge in R0, so MY turns them east
proc place_wide {wrapper x y orientation} {
  set inst [dict get $::macros $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set top [snap_down [expr {$height - $wide_height}] $row_height]
place_wide u_original_s0_b0 0 $top MY
place_wide u_original_s1_b0 0 [snap_down [expr {$top - $wide_height}] $row_height] MY

set x [snap [expr {$wide_width + $channel}] $site_width]
foreach pair {
  {u_original_s0_b1 u_original_s1_b1} {u_original_s0_b2 u_original_s1_b2}
  {u_original_s0_b3 u_original_s1_b3} {u_escape_0 u_escape_1}
  {u_recon_s0_b0 u_recon_s1_b0} {u_recon_s0_b1 u_recon_s1_b1} {u_recon_s0_b2 u_recon_s1_b2}
} {
  lassign $pair west east
  if {$west eq "u_escape_0"} { set escape_x $x }
  place_wide $west $x $top R0
  set x [snap [expr {$x + $wide_width + $pair_gap}] $site_width]
  place_wide $east $x $top MY
  set x [snap [expr {$x + $wide_width + $channel}] $site_width]
}
set east_x [snap_down [expr {$width - $wide_width}] $site_width]
place_wide u_recon_s0_b3 $east_x $top R0
place_wide u_recon_s1_b3 $east_x [snap_down [expr {$top - $wide_height}] $row_height] R0

# index macros back to back under the escape pair, one channel below it
set index_y [snap_down [expr {$top - $channel - $narrow_height}] $row_height]
set index_x [snap [expr {$escape_x + $wide_width - $narrow_width}] $site_width]
place_wide u_index_0 $index_x $index_y R0
place_wide u_index_1 [snap [expr {$index_x + $narrow_width + $pair_gap}] $site_width] $index_y MY

# channels between the north row's macros, west to east
set spans {}
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  if {[microns [$box yMax]] < $height - $row_height} continue
  lappend spans [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
}
set spans [lsort -real -index 0 $spans]
set channels {}
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > 1.0} {
    lappend channels [list [lindex $left 1] [lindex $right 0] [expr {max([lindex $left 2], [lindex $right 2])}]]
  }
}
if {[llength $channels] != 8} { error "expected 8 channels, found [llength $channels]" }

# keep-outs
set halo_dbu [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach inst [dict values $macros] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
# soft blockages keep the channel mouths above the logic band free for the macro pins' wiring
set band_top [microns [[[dict get $macros u_original_s0_b1] getBBox] yMin]]
foreach channel $channels {
  lassign $channel left right
  create_blockage -region [list $left $band_top $right $height] -soft
}

source $::env(FLOW_DIR)/pins.tcl

# taps
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width $::env(TAP_ROW_MIN_WIDTH)

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
