# crayfish_sb final database, netlist and DEF, then extracted timing at both corners
read_db $::env(STAGE_INPUT)
source flow/top/corners.tcl
set block [ord::get_db_block]
set out [file rootname $::env(STAGE_OUTPUT)]

source flow/top/names.tcl
plain_names $block final

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(STAGE_OUTPUT)
write_def $out.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out.v

# extracted parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef

# Names hold slashes, so the SPEF's divider becomes a bar, as sign-off reads it. With the slash as
# divider the reader looked for a cell u_config_regs inside the top, and missed every cell and net
# of a kept module (STA-1648, STA-1650).
set file [open $out.spef]
set text [read $file]
close $file
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
  error "final: no divider line in $out.spef"
}
set file [open $out.spef w]
puts -nonewline $file $text
close $file
unset text
sta::set_path_divider |
foreach corner {slow fast} {
  read_spef -corner $corner $out.spef
}
sta::set_path_divider /

# Sign-off's functional mode, so that the report predicts its figures. The flow mode also times
# the scan ports at 350 ps, which only shift uses, at 10 ns.
set ::MODE func
set ::clock_tree_built 1
source flow/top/crayfish_sb.sdc
source flow/top/scan_ports_func.sdc

# report
set rpt $out.rpt
set report [open $rpt w]
puts $report "crayfish_sb final: extracted parasitics, mode func, slow and fast corners"
close $report
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
    set report [open $rpt a]
    if {[llength $path]} {
      puts $report [format "%s %s worst slack %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property [lindex $path 0] slack]]
    }
    close $report
  }
}
report_tns -max -digits 1 >> $rpt
report_tns -min -digits 1 >> $rpt
report_parasitic_annotation >> $rpt

# global route overflow and router markers, from the logs of the route and ECO stages
set stages {}
set logged [expr {[string match eco*.odb [file tail $::env(STAGE_INPUT)]] ? {route eco} : {route}}]
foreach stage $logged {
  set path [file dirname $::env(STAGE_INPUT)]/$stage.log
  if {[file exists $path]} {
    lappend stages $stage
    set log [open $path]
    set text [read $log]
    close $log
    set report [open $rpt a]
    foreach line [split $text "\n"] {
      if {[regexp {Total overflow|Final number of vias|Number of violations =|GRT-0096|Total wire length =} $line]} {
        puts $report "$stage: [string trim $line]"
      }
    }
    close $report
  }
}
if {"route" ni $stages} {
  error "final: no route stage log beside [file tail $::env(STAGE_INPUT)]"
}

# report_cell_usage takes no redirection of its own (STA-0566)
sta::redirect_file_append_begin $rpt
report_cell_usage
report_design_area
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout >> $rpt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 10 -digits 1 >> $rpt
  report_checks -scenes $corner -path_delay max -digits 1 >> $rpt
  report_checks -scenes $corner -path_delay min -digits 1 >> $rpt
}
report_clock_skew -setup -digits 1 >> $rpt
report_clock_skew -hold -digits 1 >> $rpt
