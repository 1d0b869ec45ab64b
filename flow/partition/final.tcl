source flow/partition/corners.tcl
read_db $::env(STAGE_INPUT)
set final [file dirname $::env(STAGE_OUTPUT)]/final
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports

# Database, DEF and netlists first: extraction drops the router's patches.
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pg.v
write_db $::env(STAGE_OUTPUT)

# extracted parasitics at both corners
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}

set summary [open $reports/final.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set total 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    set kind [dict get {max setup min hold} $delay]
    puts $summary [format "%s_wns_ps_%s %.1f" $kind $corner $worst]
    puts $summary [format "%s_tns_ps_%s %.1f" $kind $corner $total]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/final_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latency -clocks core_clk -scenes slow -digits 1 > $reports/final_clock.rpt
report_clock_skew -setup -scenes slow -digits 1 >> $reports/final_clock.rpt

# cells, SLVT share and router markers
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
set markers 0
set drc_report [file dirname $::env(STAGE_OUTPUT)]/route_drc.rpt
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^violation type:} [exec cat $drc_report]]
}
puts $summary "router_violations $markers"
close $summary
