# crayfish_sb routing: global route to M7, repair on its wires, antennas, detailed route, fill
source flow/top/corners.tcl

# The database carries each macro as the floorplan read it. The PHY's M6 pins were widened after
# the first tree (DRT-0073, no access point), so the stage reads the LEFs afresh and the placed
# design from the tree's DEF, and joins the supplies again.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef views/d2d_phy.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(STAGE_INPUT)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]

# grid V6 arrays at the deck's cut spacing, before the router reads them
source flow/top/grid_vias.tcl
grid_v6_repitch $block
source flow/top/hub_group.tcl
# The DEF carries regions and groups but not the database's properties, so a design whose hub
# region was released at placement (hub_release) is marked again here.
if {[$block findGroup hub_cells] eq "NULL" && [$block findRegion hub] eq "NULL"
    && [odb::dbBoolProperty_find $block hub_released] eq "NULL"} {
  odb::dbBoolProperty_create $block hub_released 1
  puts "route: no hub region in the tree's DEF, released at placement"
}

source $platform/setRC.tcl
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.093

set ::MODE flow
set ::clock_tree_built 1
source flow/top/crayfish_sb.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFHx2* SDFHx3* SDFHx4* SDFL* ICG* DFFHQx4*}
set_max_transition 320 [current_design]

# Signals route M2 to M7, as in the kit's own flow, with M1 left to the cells' pins and rails.
# M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)

# Non-default rules off
# With the tree's double-spacing rules on 1,879 clock nets, the global router gave up a few rules
# after each five rounds and started again, and had not ended after 25 minutes (GRT-0273).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Trunk spacing
# The trunk folds back on itself in the port strip, and in the fifth pass the router packed
# the west repeater's net beside the west branch for 108 um: 11 fF of coupling made the west
# partitions 30 to 40 ps later than the east. The trunk's own nets get twice the spacing. They
# had twice the width as well in the first frozen-outline route, and the router then kept 30
# RECTONLY violations on M5 and 6 to 18 on M4 through every round, since a wide wire's jog is
# no rectangle; the spacing carries the coupling, so the width stays the layer's own.
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {([$net getName] eq "clk") || ($driver ne "NULL" && [string match clock_* [[$driver getInst] getName]])} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunk_nets
  }
}
puts "route: $trunk_nets trunk nets at twice the spacing"

# global route
set rpt [file rootname $::env(STAGE_OUTPUT)]
# The first full run of the top still overflowed after 13 extra rounds at either reserve, so the
# rounds are bounded and detailed routing takes what is left.
set congestion_args [list -congestion_iterations $::env(TOP_CONGESTION_ITERATIONS)]
if {$::env(TOP_ALLOW_CONGESTION)} {
  lappend congestion_args -allow_congestion
}
global_route {*}$congestion_args -congestion_report_file $rpt.congestion.rpt -verbose
write_guides $rpt.guide
estimate_parasitics -global_routing
puts "route: timing on the global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on the global routes
# Slew and capacitance follow the real wires now, and hold moves with them. Repaired nets are
# routed again within the same session. In the second full run, with 11,618 overflowing tracks,
# repair_design had made no step through 71,246 nets after 25 minutes. The third run routed
# globally with one overflow and no repair, and sign-off then found 352 pins over the slew limit
# (queue heads driving 105 um into tx_beat from x1 gates) and hold 20 ps worse at the mesh
# inputs than this stage's own figure. The slew margin and the wider hold margin stand for
# that difference between global routes and extraction.
if {[info exists ::env(TOP_ROUTE_REPAIR)] && $::env(TOP_ROUTE_REPAIR)} {
  global_route -start_incremental
  repair_design -slew_margin $::env(TOP_ROUTE_SLEW_MARGIN)
  puts "route: after repair_design"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  if {$::env(TOP_ROUTE_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin 0 -repair_tns $::env(TOP_REPAIR_TNS)
  }
  # Hold repair here runs the incremental global route again after every buffer: in the fourth
  # pass it had not ended its first pass through 7,538 endpoints after 35 minutes, with each
  # sample of its stack inside FastRoute. It is left out unless TOP_ROUTE_HOLD_REPAIR is 1.
  if {$::env(TOP_ROUTE_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN)
  }

  # New cells in or just under the port strip join its group, and those in the hub's region
  # join the hub's, or the legalizer would move them out of both regions. The clock trunk's
  # fixed buffers in the strip stay out of it, as the tree stage left them.
  set dbu [$block getDbUnitsPerMicron]
  set strip [$block findGroup port_buffers]
  set strip_box [lindex [[$strip getRegion] getBoundaries] 0]
  set strip_cells 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"
        || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$strip_box yMin] - 3 * $dbu && $y <= [$strip_box yMax]} {
      $strip addInst $inst
      incr strip_cells
    }
  }
  puts "route: $strip_cells new cells joined the port strip"
  hub_adopt
  detailed_placement -max_displacement {2000 400}
  check_placement -verbose
  global_connect
  global_route -end_incremental {*}$congestion_args -congestion_report_file $rpt.congestion_repair.rpt
  estimate_parasitics -global_routing
  puts "route: timing after repair on the global routes"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
} else {
  puts "route: no repair on the global routes (TOP_ROUTE_REPAIR is not 1)"
}

# antennas
# The kit's technology LEF has no antenna rules, so the check reads zero; it still runs, so that
# a rule in a later LEF is seen.
check_antennas -report_file $rpt.antenna.rpt

# detailed route
# The layers come from set_routing_layers above: this router refuses its own layer flags (DRT-0509).
# Its rounds are bounded: in the second full run the first round stood at 59,248 violations at
# 40% after 9 minutes, with 23 GB in use, so the stage writes what the given rounds leave and
# the final report and sign-off count the rest. The router runs rounds 0 to the given number.
if {[info exists ::env(TOP_ROUTE_ITERATIONS)] && $::env(TOP_ROUTE_ITERATIONS) ne ""} {
  set iterations $::env(TOP_ROUTE_ITERATIONS)
} else {
  set iterations 2
}
detailed_route -output_drc $rpt.drc.rpt -save_guide_updates -verbose 1 -droute_end_iter $iterations

# The routed database is kept before filling, since the second full run lost 80 minutes of
# routing when filling stopped.
write_db [file rootname $::env(STAGE_OUTPUT)]_unfilled.odb

# fillers where cells stand (flow/top/fill.tcl)
source flow/top/fill.tcl
fill_rows $block
global_connect
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
