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

# Mesh ports get the specification's 350 ps outside. The link side faces the hub, and the outer
# channels sit about 480 um from it, which is 225 to 400 ps of repeated wire at the slow corner.
# An input carries the hub register's clock to output (about 60 ps) and 400 ps of wire, an output
# the same wire and the hub register's setup, so both are rounded up to 500 ps. That leaves
# 415 ps inside for a port buffer and the first register. In shift, every port gets 30% of
# the period, as at the top.
if {$mode eq "func"} {
  set mesh_budget 350
  set link_budget 500
} else {
  set mesh_budget [expr {0.3 * $period}]
  set link_budget [expr {0.3 * $period}]
}

set_input_delay {*}$outside -max $mesh_budget $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max $mesh_budget $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# A link input comes from a hub register across the band, so its earliest change lies well after
# the partition's registers clock. At the fast corner on the frozen outline's tree, the nearest
# partitions' link inputs changed 36 ps after the middle of their registers' spread at the
# earliest (link_rx_valid of partition 3), and the outer ones 160 ps or more. With a minimum of 0
# the partition's hold repair put a delay cell on 485 of the 512 flit inputs, 143 ps each at the
# slow corner, on the band's slowest paths (record "Top clock tree on the frozen outline").
set link_hold_budget 30
set link_data_inputs [get_ports {link_tx_credit link_rx_valid link_rx_lane[*] link_rx_flit[*] link_rx_token[*] link_clear}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_input_delay {*}$outside -min $link_hold_budget $link_data_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

