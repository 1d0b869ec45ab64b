source flow/partition/setup.tcl
read_db $::env(STAGE_INPUT)
set reports [file dirname $::env(STAGE_OUTPUT)]

# Fill goes in ahead of detailed routing, so the router sees the filler and decap rails and no
# wire has to make room for them afterwards. Each gap takes fill of its neighbours' threshold
# voltage, so all three are offered.
set fill_masters {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# detailed route on the global guides, M2 to M6 with pin access on M1
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [regexp -all -line {^violation type:} [exec cat $reports/route_drc.rpt]]
}
puts "router violations $markers"
check_antennas -verbose

write_db $::env(STAGE_OUTPUT)
