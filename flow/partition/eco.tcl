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
global_route -congestion_report_file $reports/eco_congestion.rpt

set fill_masters {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect

# A pin without an access point (DRT-1231) has its cell's wires removed, and the router runs again.
# In a clean rebuild whose partition came out slightly different from the fifth pass, the ECO
# stopped at u_rx_lanes/_1976_/SE, and the second run ended at 444 violations (171 shorts) spread
# over the partition; the fifth pass's ECO routed clean on its first run. That case is open.
set attempt 0
# The error carries only its number, so the router's output is kept in a file as well and the
# pin is read from there.
set route_log $reports/eco_drc_attempt.log
while {[catch {tee -file $route_log [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1]} message]} {
  incr attempt
  set text [exec cat $route_log]
  if {$attempt > 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> cell_name pin_name]} {
    error $message
  }
  puts "detailed route stopped at $cell_name/$pin_name, attempt $attempt: removing the cell's wires"
  set cell [$block findInst $cell_name]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set markers [regexp -all -line {^violation type:} [exec cat $reports/eco_drc.rpt]]
}
puts "router violations $markers"
check_antennas -verbose

write_db $::env(STAGE_OUTPUT)
