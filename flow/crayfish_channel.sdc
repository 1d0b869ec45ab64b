# Channel partition constraints, in ps and fF

# mode: func or shift, from sign-off or the flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set flow_session [expr {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]}]

# core clock
set period [dict get {func 943 shift 10000} $mode]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Sign-off holds scan_en in each mode. The flow leaves it free, so that one session repairs
# functional paths at 943 ps and the shift paths through SI for hold.
if {!$flow_session} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# The flow leaves scan_en free, but it only switches with the clock stopped or in shift at 10 ns,
# so its setup paths at 943 ps are false there. Hold on the shift paths stays checked.
if {$flow_session} {
  set_false_path -setup -from [get_ports scan_en]
}

# The scan ports carry data only in shift, at 10 ns. At 943 ps their setup paths are false:
# scan_in reaches only the SI pin of its chain's first flop, which scan_en unselects in func,
# and scan_out is sampled only by the tester in shift. The chain's first flop can lie 100 um
# from its pin, and these paths drew setup repair. Their hold stays checked.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views exist at the typical corner only, so their arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

# port electrical budget
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# port groups
set mesh_inputs [get_ports {mesh_in_valid mesh_in_header[*] mesh_in_data[*] mesh_out_ready}]
set mesh_outputs [get_ports {mesh_in_ready mesh_out_valid mesh_out_header[*] mesh_out_data[*]}]
set link_inputs [get_ports {link_tx_credit link_rx_valid link_rx_lane[*] link_rx_flit[*] link_rx_token[*] link_clear rst_n channel_id[*] scan_en scan_in[*]}]
set link_outputs [get_ports {link_tx_valid link_tx_kind[*] link_tx_flit[*] slot_free rx_empty rx_error[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Budgets outside the partition follow what the routed top uses in flat timing: the top's port
# buffer, its hold delay cells and the wire before the mesh pins, and the band's repeaters
# before and after the link pins of the outer channels. In shift, every port gets 30% of the
# period, as at the top.
if {$mode eq "func"} {
  set mesh_input_budget 780
  set mesh_output_budget 440
  set link_input_budget 820
  set link_output_budget 680
} else {
  set mesh_input_budget [expr {0.3 * $period}]
  set mesh_output_budget $mesh_input_budget
  set link_input_budget $mesh_input_budget
  set link_output_budget $mesh_input_budget
}

# The top's tree stage puts a delay cell behind each mesh input port that is short of hold at
# the partition's pin, so the partition takes none of its own there, where setup has no room.
set mesh_hold_budget 60
set_input_delay {*}$outside -max $mesh_input_budget $mesh_inputs
set_input_delay {*}$outside -min $mesh_hold_budget $mesh_inputs
set_output_delay {*}$outside -max $mesh_output_budget $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# The link inputs and the reset come from hub registers across the band, and the channel number
# is tied at the top. The registers that take them are clocked up to about 80 ps after the
# partition's mean. A delay cell there would cost each copy about 150 ps at the slow corner,
# where the outer copies have none to give, so these inputs carry an 80 ps hold budget, and the
# top delays them on the near copies, where setup has room.
set link_hold_budget 80
set hub_inputs [get_ports {link_tx_credit link_rx_valid link_rx_lane[*] link_rx_flit[*] link_rx_token[*] link_clear rst_n channel_id[*]}]
set_input_delay {*}$outside -max $link_input_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_input_delay {*}$outside -min $link_hold_budget $hub_inputs
set_output_delay {*}$outside -max $link_output_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

