# Kit views by path, slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count 6
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_*.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}
