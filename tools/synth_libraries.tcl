# the libraries and barred cells of synthesis; set $platform before sourcing
# libraries at SS, the first threshold gives the flops
foreach vt {L R SL} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_[string map {L LVT R RVT SL SLVT} $vt]_SS_nldm_*.lib*]
    read_liberty [lindex [lsort $lib] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef

# flops must have a scan twin (DFFHQN to SDFH), so the rest are barred
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}
# the inverting gates of three and more inputs come only in the xp sizes, so without them no
# cell takes a flop's QN into an AND-OR and an inverter stays behind the flop
unset_dont_use {
  AOI*xp*_ASAP7* OAI*xp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* NAND2x1p5_ASAP7* NOR2x1p5_ASAP7*
  A2O1A1I*_ASAP7* A2O1A1O1I*_ASAP7* O2A1O1I*_ASAP7* MAJIxp5_ASAP7* XNOR2xp5_ASAP7* XOR2xp5_ASAP7*
}
