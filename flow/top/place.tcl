# crayfish_sb placement with repair, timed at the slow corner
read_db $::env(STAGE_INPUT)
source flow/top/setup.tcl
source flow/top/hub_group.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::MODE flow
source flow/top/crayfish_sb.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The partition abstract's pins carry no slew limit, so repair left up to 380 um of bare wire
# in front of them. The kit's own 320 ps limit is applied to every pin here.
set_max_transition 320 [current_design]

# Port buffers
# Each mesh port bit gets one buffer, held in the strip between the partitions and the north
# edge, right under its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crayfish_channel"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]
set strip [odb::dbRegion_create $block port_strip]
odb::dbBox_create $strip [$die xMin] $partition_top [$die xMax] [$die yMax]
set strip_group [odb::dbGroup_create $strip port_buffers]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match mesh_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL"} {
      $strip_group addInst $inst
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers in the strip"

# global placement
hub_adopt
global_placement -density 0.55 -pad_left 1 -pad_right 1
write_db [file rootname $::env(STAGE_OUTPUT)]_global.odb
hub_release
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair puts buffers on the wires to the PHY pins, some of them over the PHY, up to 80 um from the
# nearest row, so the legalizer may move cells that far.
# tie cells
# The top's own scan outputs are tied low until the chains are stitched, and one tie cell
# drove all eight across the die. Each load gets its own.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement

# The broadcast and flit buses cross up to 400 um of band, so repeaters go in every 180 um.
# Below 151 um the resizer warns that repeaters add delay.
repair_design -max_wire_length 180
hub_adopt
detailed_placement -max_displacement {2000 400}
repair_timing -setup -setup_margin 0.0 -repair_tns 100
hub_adopt
detailed_placement -max_displacement {2000 400}

# Legalization after repair cost the hub 89 ps in the second run (repair ended at +0.45 ps,
# the fresh estimate read -88.8), so we repair once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100
hub_adopt
detailed_placement -max_displacement {2000 400}
check_placement -verbose
write_db $::env(STAGE_OUTPUT)

# reports
estimate_parasitics -placement
set rpt [file rootname $::env(STAGE_OUTPUT)]
report_worst_slack -max > $rpt.timing.rpt
report_worst_slack -min >> $rpt.timing.rpt
report_tns >> $rpt.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $rpt.timing.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $rpt.timing.rpt
report_checks -path_delay max >> $rpt.timing.rpt

# flit and broadcast paths to the outer channels, and the PHY pins
foreach partition {u_channel_0 u_channel_7} {
  report_checks -path_delay max -through [get_pins $partition/link_rx_flit*] >> $rpt.timing.rpt
  report_checks -path_delay max -through [get_pins $partition/link_tx_flit*] >> $rpt.timing.rpt
}
foreach cell [get_cells -filter "ref_name == crayfish_channel" u_channel_*] {
  set partition [get_full_name $cell]
  report_checks -path_delay max -through [get_pins $partition/link_rx_flit*] -format end >> $rpt.timing.rpt
  report_checks -path_delay max -through [get_pins $partition/link_rx_lane*] -format end >> $rpt.timing.rpt
  report_checks -path_delay max -through [get_pins $partition/link_tx_flit*] -format end >> $rpt.timing.rpt
}
report_checks -path_delay max -from [get_ports mesh_*] -format end >> $rpt.timing.rpt
report_checks -path_delay max -to [get_ports mesh_*] -format end >> $rpt.timing.rpt
report_checks -path_delay max -to [get_pins u_phy/tx_beat*] >> $rpt.timing.rpt
report_checks -path_delay max -through [get_pins u_phy/rx_beat*] >> $rpt.timing.rpt
report_design_area >> $rpt.timing.rpt
