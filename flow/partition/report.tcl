source flow/partition/setup.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports

# slow corner, placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -unconstrained > /dev/null
check_setup -verbose > $reports/check_setup.rpt

# worst path of each kind
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] -filter "direction == output"]
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] -filter "direction == input && name != clk"]
set kinds [dict create \
  sram_read [list -from $sram_outputs] \
  sram_write [list -to $sram_inputs] \
  link_tx [list -to [get_ports {link_tx_* slot_free rx_empty rx_error[*]}]] \
  link_rx [list -from [get_ports {link_rx_* link_tx_credit link_clear}]] \
  mesh_in [list -from [get_ports {mesh_in_* mesh_out_ready}]] \
  mesh_out [list -to [get_ports {mesh_out_* mesh_in_ready}]]]
set summary [open $reports/summary.txt w]
dict for {kind arguments} $kinds {
  report_checks -path_delay max {*}$arguments -digits 1 > $reports/path_$kind.rpt
  set paths [find_timing_paths -path_delay max {*}$arguments]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $summary "slack_${kind}_ps $slack"
}

puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "cells [llength [get_cells *]]"
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $summary "standard_cell_um2 [format %.1f [expr {double($area) / $dbu / $dbu}]]"

# congestion from a global route on the partition's layers
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/congestion.rpt -verbose
set overflow 0
set congested 0
foreach line [split [exec cat $reports/congestion.rpt] "\n"] {
  if {[regexp {overflow:(\d+)} $line -> count]} {
    incr overflow $count
    incr congested
  }
}
puts $summary "groute_overflow $overflow"
puts $summary "groute_congested_gcells $congested"
close $summary
