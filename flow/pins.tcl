# pins from the hand-written order; macros and channels must already be placed
set pin_pitch 0.192
set group_gap 4.0

proc expand_port {word} {
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $word -> base first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
    return $names
  }
  return [list $word]
}

set groups {}
set handle [open $::env(FLOW_DIR)/pin_order.txt]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "group"} {
    lappend groups [dict create edge [lindex $line 1] anchor [lrange $line 2 end] ports {}]
    continue
  }
  set current [lindex $groups end]
  dict lappend current ports {*}[expand_port $line]
  lset groups end $current
}
close $handle

# every port exactly once
set listed {}
foreach group $groups { lappend listed {*}[dict get $group ports] }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$bterm getName]] < 0} { error "pin_order.txt lacks [$bterm getName]" }
}

# south groups share the edge by their pin counts
set south_pins 0
set south_groups 0
foreach group $groups {
  if {[dict get $group edge] ne "south"} continue
  incr south_pins [llength [dict get $group ports]]
  incr south_groups
}
set south_pitch [expr {($width - ($south_groups + 1) * $group_gap) / $south_pins}]
set x $group_gap
foreach group $groups {
  set ports [dict get $group ports]
  if {[dict get $group edge] eq "south"} {
    set pitch $south_pitch
    set y 0
    set start [expr {$x + $pitch / 2}]
    set x [expr {$x + [llength $ports] * $pitch + $group_gap}]
  } else {
    set pitch $pin_pitch
    set y $height
    lassign [lindex $channels [expr {[lindex [dict get $group anchor] 1] - 1}]] left right
    set centre [expr {($left + $right) / 2}]
    set start [expr {$centre - ([llength $ports] - 1) * $pitch / 2}]
  }
  foreach port $ports {
    place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $start $y] -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}
