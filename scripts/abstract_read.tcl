read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

set master [[ord::get_db] findMaster platypus_pal]
if {$master eq "NULL"} {
  error "abstract_read: $::env(LEF) holds no macro platypus_pal"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

# shapes by layer, pins and obstructions apart
set pin_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      dict incr pin_shapes [[$shape getTechLayer] getName]
    }
  }
}
set obstructions {}
foreach shape [$master getObstructions] {
  dict incr obstructions [[$shape getTechLayer] getName]
}
puts [format "abstract_read: %s %s %.3f x %.3f um, %d pins" [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
  [llength [$master getMTerms]]]
puts "abstract_read: pin shapes by layer: $pin_shapes"
puts "abstract_read: obstructions by layer: $obstructions"
