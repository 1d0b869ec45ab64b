source flow/partition/corners.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set reports [file dirname $::env(STAGE_OUTPUT)]

# M1 holds the cell pins and rails, M7 is the top's. The kit's usual 25% reserve left overflow
# in the vertical layers between the SRAM columns, where every north-south bus crosses, and
# 10% routed without any.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_LAYER_ADJUSTMENT)

# Global route stops on any overflow, so detailed routing never starts on a congested guide.
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on the routed estimate, both corners
# This is the last repair: the routed partition goes to sign-off as routed. Against the extracted
# wires of a routed partition, this estimate read setup up to 36 ps optimistic and slews 22% low,
# so setup keeps 40 ps in hand and slew 25% below sign-off's 320 ps. Hold keeps the tree's 8 ps:
# at 11 ps the repair could not mend a few scan paths and went on adding buffers (38 um2 more,
# and less setup slack in the end).
set_max_transition 320 [current_design]
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 10
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion_repair.rpt

# Legalizing the new buffers moves their neighbours and the reroute lengthens a few nets, so
# setup gets a second round on the new routes. The first reroute once left overflow, so only
# the last one, which detailed routing follows, must end without any.
estimate_parasitics -global_routing
# Buffer removal in repair_timing joined a 55-load net of rx_lanes into one of 131 loads and
# 527 ps of slew, so repair_design follows it.
# Hold is checked again on the new routes for the same reason.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN)
repair_design -slew_margin 25
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 10
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
check_placement -verbose
global_connect

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless the kit changes.
set antenna_nets [check_antennas -verbose]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  check_antennas -verbose
}

estimate_parasitics -global_routing
puts "global route after repair"
report_clock_latency -clocks core_clk -scenes slow -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner corner, $delay delay"
    report_checks -scenes $corner -path_delay $delay -format slack_only -digits 1
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -violators

write_db $::env(STAGE_OUTPUT)
