# with FLOW_HOME, DEF, SPEF, MODE, CORNER, SDC, OUT and STEP (sdc or model) in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_*.lib*]] 0]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib
foreach library $libraries {
  read_liberty $library
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set mode $::env(MODE)
set corner $::env(CORNER)
set name platypus_pal_${mode}_$corner
set delivered $::env(OUT)/$name.sdc
set ::clock_tree_built 1

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
  }
  return $names
}

# worst setup and hold slack of each port's paths, "none" where it has none
proc port_slacks {scene_options} {
  set clocks [clock_ports]
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clocks || $direction ni {input output}} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row {}
    foreach delay {max min} {
      set ends [find_timing_paths {*}$scene_options $side $port -path_delay $delay]
      lappend row [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    }
    dict set slacks $name $row
  }
  return $slacks
}

proc endpoint_count {scene_options delay} {
  llength [find_timing_paths {*}$scene_options -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
}

if {$::env(STEP) eq "model"} {
  # a driving cell would be counted into every arc of the model
  set constraints $::env(OUT)/model_${mode}_$corner.sdc
  set input [open $delivered]
  set output [open $constraints w]
  set derates {}
  foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} { puts $output $line }
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} { lappend derates $side $value }
  }
  close $input
  close $output
  if {[llength $derates] != 4} {
    fail "$delivered has no single early and late derate of the whole design"
  }
  read_sdc $constraints
  read_spef $::env(SPEF)
  set model $::env(OUT)/model_${mode}_$corner.lib
  write_timing_model -library_name platypus_pal_$corner -cell_name platypus_pal $model

  # what scripts/merge_liberty.py mends: the model's delays leave out the derates that its checks hold,
  # and a port bounded by a max delay that ignores clock latency gets a setup arc counted from the clock
  # pin, less the latency of the register that the port reaches
  set notes [open $::env(OUT)/model_${mode}_$corner.txt w]
  foreach {side value} $derates {
    puts $notes "derate $side $value"
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in [clock_ports]} continue
    set ends [find_timing_paths -from $port -path_delay max]
    if {![llength $ends]} continue
    lappend inputs $port
    # one bound for each clock that the port reaches, from the worst path to it
    set clocks {}
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set clock [get_name [get_property $end endpoint_clock]]
      if {$clock in $clocks} continue
      lappend clocks $clock
      if {![$end is_path_delay] || [$end target_clk_delay] != 0} continue
      set clock_pin [get_property $end endpoint_clock_pin]
      puts $notes [format "bound %s %s %.6f %s" [get_full_name $port] $clock \
                     [get_property $clock_pin arrival_min_rise] [get_full_name $clock_pin]]
    }
  }

  # the model's setup arcs change less with the slew at an input than its paths do (scan_in by 13 ps
  # where its paths lose 16 ps at 40 ps), so each input's setup slack is taken at a set of slews for the
  # merge to put in place; the hold arcs follow their paths already
  set slews {0 5 10 20 40 80 160 240 320}
  set table {}
  foreach slew $slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay max]
        dict lappend table "[get_full_name $port] $edge" \
          [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
      }
    }
  }
  puts $notes "slews $slews"
  dict for {key values} $table {
    puts $notes "setup $key $values"
  }
  close $notes
  puts "view_timing: model of $mode at $corner in $model, setup slews of [llength $inputs] inputs"
  exit 0
}

# the project's constraints, and the parasitics once more, since a load set after them is timed wrongly
# until they are read again
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set source_slacks [port_slacks {}]
set source_ends [list [endpoint_count {} max] [endpoint_count {} min]]

# reference pins as the timer holds them, from its own copy of the constraints
set written $::env(OUT)/source_${mode}_$corner.sdc
write_sdc -digits 6 $written
set references {}
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} \
         $line -> kind clock pin]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      fail "$clock has two reference pins, [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
  }
}
close $handle
file delete $written
if {![dict size $references]} {
  fail "no port budget of $::env(SDC) has a reference pin"
}

# the reference register's arrivals, from which the budgets count, and the registers' mean, to which
# the chip balances
set ports_file $::env(OUT)/ports_${mode}_$corner.txt
set data [open $ports_file w]
puts $data "mode $mode"
puts $data "corner $corner"
puts $data "source $::env(SDC)"
puts $data "layout [file tail $::env(DEF)] [file tail $::env(SPEF)]"
dict for {clock pin} $references {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    fail "no arrival of $clock at its reference $pin"
  }
  puts $data [format "clock %s reference %s early %.6f late %.6f mean %.6f" $clock $pin $early $late \
                [mean_clock_arrival $clock]]
  puts [format "reference %s at %s: %.3f ps early, %.3f ps late; inputs -max +late, -min +early; outputs -max -early, -min -late, each less its launching register's reconvergence credit" \
          $clock $pin $early $late]
}

# each port's slacks, and for an output the reconvergence credit between its launching register and the reference
set credits {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set row [list port $port_name $direction]
  foreach slack [expr {[dict exists $source_slacks $port_name] ? [dict get $source_slacks $port_name] : {none none}}] {
    lappend row [expr {$slack eq "none" ? "none" : [format %.3f $slack]}]
  }
  if {$direction eq "output"} {
    foreach delay {max min} {
      set ends [find_timing_paths -to $port -path_delay $delay -endpoint_path_count 100 -group_path_count 100]
      set values [lsort -unique -real [lmap end $ends { format %.3f [expr {[$end check_crpr] * 1e12}] }]]
      if {[llength $values] > 1} {
        puts "note: launching registers of $port_name have different credits ($values ps) at $delay"
      }
      lappend row [expr {[llength $ends] ? [format %.6f [expr {[[lindex $ends 0] check_crpr] * 1e12}]] : "none"}]
      if {[llength $ends]} { lappend credits [expr {abs([lindex $row end])}] }
    }
  }
  puts $data [join $row " "]
}
close $data
if {[llength $credits]} {
  puts [format "output credits from %.3f to %.3f ps" [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits]]
}

if {[catch {exec python3 [file dirname [info script]]/delivered_sdc.py $::env(SDC) $ports_file $delivered} message]} {
  fail "delivered_sdc.py: $message"
}

# the delivered file in a mode of its own, timed in a scene that takes the place of the first one
read_sdc -mode delivered $delivered
define_scene delivered -mode delivered -liberty $libraries
read_spef $::env(SPEF)
set delivered_slacks [port_slacks {-scenes delivered}]
set delivered_ends [list [endpoint_count {-scenes delivered} max] [endpoint_count {-scenes delivered} min]]

set worst {0.0 0.0}
set failed 0
dict for {port row} $source_slacks {
  if {![dict exists $delivered_slacks $port]} {
    puts "FAIL $port: not timed with $delivered"
    set failed 1
    continue
  }
  foreach check {setup hold} first $row second [dict get $delivered_slacks $port] index {0 1} {
    if {$first eq "none" || $second eq "none"} {
      if {$first ne $second} {
        puts "FAIL $port $check: $first ps with $::env(SDC), $second ps with $delivered"
        set failed 1
      }
      continue
    }
    set difference [expr {abs($first - $second)}]
    if {$difference > [lindex $worst $index]} { lset worst $index $difference }
    if {$difference > 0.5} {
      puts [format "FAIL %s %s: %.3f ps with %s, %.3f ps with %s" $port $check $first $::env(SDC) $second $delivered]
      set failed 1
    }
  }
}
if {$source_ends ne $delivered_ends} {
  puts "FAIL timed endpoints: $source_ends (setup, hold) with $::env(SDC), $delivered_ends with $delivered"
  set failed 1
}
set timed [llength [lsearch -all -not [lmap row [dict values $source_slacks] { join $row " " }] "none none"]]
set summary [format "%s at %s: %d ports, %d timed, largest difference %.3f ps setup and %.3f ps hold; %d setup and %d hold endpoints" \
               $mode $corner [dict size $source_slacks] $timed {*}$worst {*}$source_ends]
if {$failed} {
  puts "FAIL view_timing: $delivered differs, $summary"
  exit 1
}
puts "view_timing: PASS $delivered, $summary"
