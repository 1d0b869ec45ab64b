# Kit views by path, one corner a session (slow unless CORNER names TT or FF)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_*.lib*]] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}
