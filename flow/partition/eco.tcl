# Slew ECO on the routed partition: repair on its extracted wires, then route what moved
source flow/partition/corners.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}
set block [ord::get_db_block]
set reports [file dirname $::env(STAGE_OUTPUT)]/reports

puts "eco: before"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells as routed
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Sign-off's slew limit is 320 ps on every pin, which the flow's repair left on a few long nets.
set_max_transition 320 [current_design]
repair_design

# Only new and resized cells move: the rest are held while they are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] ne [$inst getLocation]
      && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
check_placement -verbose
global_connect
puts "eco: [llength $changed] cells new, resized or moved"

# The wires of every net on a changed cell are removed and routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route again"

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_LAYER_ADJUSTMENT)
# The same global routing as the global-route stage. On the frozen outline it left one gcell over
# by one track (capacity 0, usage 1, at u_ingress/_1438_) and stopped the stage (GRT-0116), for a
# round that only the ECO's dozen nets need: overflow is allowed and counted, and the detailed
# router, which judges the wires, follows.
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
set overflow 0
if {[file exists $reports/eco_congestion.rpt]} {
  set overflow [regexp -all -line {^violation type:} [exec cat $reports/eco_congestion.rpt]]
}
puts "eco: global route overflow regions $overflow"

set fill_masters {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect

# Only the removed wires are routed again; where that fails, every net is (reroute.tcl).
source flow/partition/reroute.tcl
route_changed_nets $reports eco
check_antennas -verbose

write_db $::env(STAGE_OUTPUT)
