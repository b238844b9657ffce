set platform $::env(FLOW_HOME)/platforms/asap7

# lef
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# liberty at SS and FF
# each scene names its own files, since a later file would otherwise give its delays to the cells
# of an earlier one
foreach corner $::env(CORNERS) {
  set corner_libraries($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ AO INVBUF OA SIMPLE} {
      set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      read_liberty $file
      lappend corner_libraries($corner) $file
    }
  }
}
# the SRAMs have a typical view only, which serves every corner
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
  foreach corner $::env(CORNERS) { lappend corner_libraries($corner) $platform/lib/NLDM/$macro.lib }
}

# one scene for each mode and corner, with the SDCs read again once the trees stand
# port budgets count from clock arrivals in the mode's own scenes, so a mode read for the first time
# is read once more after its scenes exist
proc read_modes {{modes {func shift}}} {
  foreach mode $modes {
    set sdc [dict get [list func $::env(SDC) shift $::env(SHIFT_SDC)] $mode]
    if {[sta::find_scene ${mode}_[lindex $::env(CORNERS) 0]] eq "NULL"} {
      read_sdc -mode $mode $sdc
      foreach corner $::env(CORNERS) {
        define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
      }
    }
    read_sdc -mode $mode $sdc
  }
}

proc report_scenes {file} {
  set handle [open $file w]
  puts $handle [format "%-10s %10s %10s %10s %10s" scene setup_ps tns_ps hold_ps hold_tns_ps]
  foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
      lappend values [sta::format_time [sta::worst_slack_scene $scene $side] 1]
      lappend values [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
    }
    puts $handle [format "%-10s %10s %10s %10s %10s" [$scene name] {*}$values]
  }
  close $handle
}
