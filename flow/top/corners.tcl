# Slow and fast corners in one session, for the stages after placement
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count $::env(TOP_THREADS)
suppress_message STA 1212

# kit cells, PHY and partition views of each corner
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner views/d2d_phy_[string tolower $kit].lib
  read_liberty -corner $corner $::env(PARTITION_LIB_$kit)
}
