# openroad -exit scripts/layout_picture.tcl, with DEF and PNG in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(DEF)

# cells and macros, with the signal layers up to M4 when routed; the grid above would hide them
set options {}
foreach control {Layers/M1 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V1 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width 900 $::env(PNG)
