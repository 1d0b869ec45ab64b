# crayfish_sb constraints, in ps and fF; MODE is func, shift or flow
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "crayfish_sb.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 943
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The PHY's data-sheet figures are the same at every corner, and the SRAMs have a typical view
# only, so both get 10%. The SRAMs are loaded only where the partitions are read flat.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */d2d_phy]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */d2d_phy]
set srams [get_lib_cells -quiet */fakeram7_*]
if {[llength $srams]} {
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# scan enable by mode
# In func the scan muxes and the gates' test enables are held out of the way, and in shift
# they are held in shift. The flow mode leaves scan_en free, so repair sees the shift paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# scan_en only switches with the clock stopped or in shift at 10 ns, so its setup paths at
# 943 ps are false in the flow's own sessions. Hold on the shift paths stays checked.
# The scan ports carry data only in shift, at 10 ns with 3 ns outside, and the chains run up to
# 440 um to the west and east edges, so at 943 ps their setup paths are false as well. They led
# every flow report (scan_out[14] at -94.5 ps after the tree) and drew setup repair.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ports against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
  set port_delay 3000
} else {
  set port_delay 350
}
set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# asynchronous reset
# rst_n enters through a two-flop synchronizer, so its hold check means nothing. Its setup
# keeps a bound of one period from the port.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
