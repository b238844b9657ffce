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
