# parasitics of a routed layout with the kit's via resistance, as the sign-off command extracts them;
# run in openroad, whose extractor sign-off uses (laypnr's gives the cuts no resistance);
# with FLOW_HOME, DEF and OUT (the SPEF to write) in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(DEF)

source [file dirname [info script]]/via_resistance.tcl
set_kit_via_resistance $platform
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
puts "extract: $::env(OUT)"
