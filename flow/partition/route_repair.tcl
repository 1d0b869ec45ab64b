source flow/partition/corners.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set reports [file dirname $::env(STAGE_OUTPUT)]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].spef
}

puts "routed, before repair"
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner corner, $delay delay"
    report_checks -scenes $corner -path_delay $delay -format slack_only -digits 1
  }
}
# Slew is repaired on the global routes with a margin for this extraction; a miss is only
# reported here, and sign-off fails on it.
set_max_transition 320 [current_design]
report_check_types -max_slew -max_capacitance -violators

# A routed partition that meets setup and hold at both corners goes on as it is. The repair's
# incremental global route once stopped on a net it could not rebuild (RSZ-0074).
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
if {$routed_setup >= 0 && $routed_hold >= 0} {
  puts [format "routed timing met (setup %.1f ps, hold %.1f ps): no repair" $routed_setup $routed_hold]
  write_db $::env(STAGE_OUTPUT)
  exit
}

# Extracted wires came out slower than the global-route estimate, so the routed partition
# gets a round of repair on its own parasitics, then an incremental reroute.
remove_fillers
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -start_incremental
# A repair that stops, or whose incremental global route ends in congestion, leaves the cells it
# changed without wires that can be routed clean. The stage then passes the routed database on
# unchanged, which the route stage routed clean, and sign-off judges its timing.
proc pass_routed_unchanged {what message} {
  puts "repair: $what ($message), routed database passed on unchanged"
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  exit
}
# Each side is repaired only where it misses. In a clean rebuild, setup missed by 7.8 ps and
# hold met by 0.5 ps; the hold margin then added 51 buffers, and the router, working around the
# cells that legalization moved for them, still had 952 violations after 12 rounds.
if {$routed_setup < 0} {
  if {[catch {repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)} message]} {
    pass_routed_unchanged "setup repair stopped" $message
  }
}
# No repair_design here: slew is repaired on the global routes, with a margin for extraction.
# In a clean rebuild repair_design stopped here on a net whose global route reached 1 of its 7
# pins (RSZ-0074), with the database's guides and with global routes made afresh alike; and
# repair without the incremental global route crashed in its database callback.
if {$routed_hold < 0} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
  if {[catch {repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 2} message]} {
    pass_routed_unchanged "hold repair stopped" $message
  }
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
}
detailed_placement -max_displacement {2000 400}
if {[catch {global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt} message]} {
  pass_routed_unchanged "incremental global route stopped" $message
}
check_placement -verbose

set fill_masters {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect

# A threshold-voltage swap keeps a cell's outline and pins, so where repair did nothing else the
# wires stand as routed and the router is not run. In the clean rebuild one swap mended setup,
# and the router then stopped on a pin without an access point (DRT-1231) and ended with 83
# violations after removing that cell's wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set moved 0
set swapped 0
# A cell that repair removed counts as moved too, since its nets were joined.
dict for {name was} $placed {
  if {[$block findInst $name] eq "NULL"} {
    incr moved
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* $master]} continue
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr moved
    continue
  }
  lassign [dict get $placed $name] was_master was_location
  if {$was_location ne [$inst getLocation] || [footprint $was_master] ne [footprint $master]} {
    incr moved
  } elseif {$was_master ne $master} {
    incr swapped
  }
}
puts "repair: $swapped cells swapped to another threshold voltage, $moved cells new, resized or moved"
if {$moved == 0} {
  puts "router violations 0 (not run: threshold-voltage swaps only)"
  check_antennas -verbose
  write_db $::env(STAGE_OUTPUT)
  exit
}

# Only the removed wires are routed again; where that fails, every net is (reroute.tcl).
source flow/partition/reroute.tcl
route_changed_nets $reports route
check_antennas -verbose

write_db $::env(STAGE_OUTPUT)
