# Kit, PHY and partition views for the top's stages
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count $::env(TOP_THREADS)

# a stage that starts from a database has its LEFs already
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef views/d2d_phy.lef
  read_lef $::env(PARTITION_LEF)
}

# slow corner, or the corner that the stage names
if {![info exists corner]} {
  set corner SS
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_*.lib*] 0]
  }
}
read_liberty views/d2d_phy_[string tolower $corner].lib
read_liberty $::env(PARTITION_LIB_[string toupper $corner])
