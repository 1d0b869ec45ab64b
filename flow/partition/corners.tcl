# Kit views by path, with the slow and fast corners in one session for repair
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

# The fakeram views exist at the typical corner only, so both corners read them and the SDC
# derates their arcs.
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${kit}_*.lib*]] 0]
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64} {
    read_liberty -corner $corner $nldm/$macro.lib
  }
}
