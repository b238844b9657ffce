# the kit's resistance of each cut layer, from the platform's setRC.tcl (in kilohms a cut), put on the
# database's technology in ohms a cut; the technology LEF gives the cuts none, so an extraction
# without this treats every via as a short, and a via-rich path, such as an SRAM clock branch, reads
# several ps too fast
proc set_kit_via_resistance {platform} {
  set handle [open $platform/setRC.tcl]
  set text [read $handle]
  close $handle
  set tech [ord::get_db_tech]
  set set {}
  foreach {- layer kilohms} [regexp -all -line -inline \
      {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
      error "via_resistance: $layer of $platform/setRC.tcl is no cut layer"
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    lappend set $layer [format %.1f [expr {$kilohms * 1000.0}]]
  }
  # V1 to V8 carry signal wires between M1 and M9
  if {[llength $set] != 16} {
    error "via_resistance: [expr {[llength $set] / 2}] cut layers in $platform/setRC.tcl, not 8"
  }
  puts "via_resistance: ohms a cut $set"
}
