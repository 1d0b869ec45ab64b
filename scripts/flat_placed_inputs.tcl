# Netlist and estimated SPEF of one placed level, as stand-ins for the routed outputs
# Inputs from the environment: PLACED_DB, PLACED_LEVEL (top or partition), PLACED_OUT (folder).
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count [expr {[info exists ::env(OWN_THREADS)] ? $::env(OWN_THREADS) : 2}]
suppress_message STA 1212

read_db $::env(PLACED_DB)

# slow corner views, which the wire estimate does not depend on
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_*.lib*]] 0]
  }
}
if {$::env(PLACED_LEVEL) eq "partition"} {
  foreach macro {fakeram7_64x256 fakeram7_128x64} {
    read_liberty $nldm/$macro.lib
  }
} else {
  read_liberty views/d2d_phy_ss.lib
  read_liberty $::env(PARTITION_LIB_SS)
}

source $platform/setRC.tcl
set level $::env(PLACED_LEVEL)
file mkdir $::env(PLACED_OUT)
estimate_parasitics -placement -spef_file $::env(PLACED_OUT)/$level.spef
write_verilog $::env(PLACED_OUT)/$level.v
puts "written $::env(PLACED_OUT)/$level.v and $level.spef"
