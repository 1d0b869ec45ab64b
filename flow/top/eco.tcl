# crayfish_sb ECO on the routed top: hold repair on extracted wires, then the router's further rounds
source flow/top/corners.tcl
source flow/top/hub_group.tcl
read_db $::env(STAGE_INPUT)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [file rootname $::env(STAGE_OUTPUT)]

set ::MODE flow
set ::clock_tree_built 1
source flow/top/crayfish_sb.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_max_transition 320 [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)

# The kit has one set of extraction rules, so both corners read the same SPEF. Names hold
# slashes, so the SPEF is read with a bar as its divider, as the final stage reads it. With the
# slash, the reader missed every net of a kept module, and this stage read setup +7.7 ps where
# sign-off read -57.2 ps on the same wires (record "Top, reset copies").
set file [open $::env(ECO_SPEF)]
set text [read $file]
close $file
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
  error "eco: no divider line in $::env(ECO_SPEF)"
}
set spef $out.parasitics.spef
set file [open $spef w]
puts -nonewline $file $text
close $file
unset text
sta::set_path_divider |
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
sta::set_path_divider /
sta::with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "eco: drivers without parasitics"
}
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# PHY clock pin
# The hub's register tree routed 40 to 50 ps later than the tree stage had estimated it: its
# nets, at the layer's own spacing, extracted at about twice the capacitance per um that the
# estimate takes from the trunk's double-spaced nets, while the PHY's branch, which is trunk,
# routed as estimated. So the PHY pin led the register mean by 168.6 ps against the plan's 150,
# and hold from the PHY's receive outputs into rx_beat missed by 15.1 ps at SS on 306 paths,
# while hold into the PHY kept 33.2 ps at FF (record "Top, reset copies"). Delay buffers go in
# front of the PHY pin, beside the last buffer of its branch, one at a time while hold from the
# PHY is short of TOP_ECO_PHY_HOLD ps at either corner, as long as hold into it keeps that much.
# The wire of the new net is not yet extracted, so the figures of this session are estimates
# for this short net, and sign-off reads the routed result.
proc phy_hold {direction} {
  set worst 1e9
  foreach corner {slow fast} {
    if {$direction eq "from"} {
      set ends [find_timing_paths -from [get_cells u_phy] -path_delay min -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_pins u_phy/*] -path_delay min -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1]
    }
    foreach end $ends {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  if {$worst == 1e9} {
    error "eco: no hold path $direction the PHY"
  }
  return $worst
}
set phy_target $::env(TOP_ECO_PHY_HOLD)
set phy_delays 0
set from_phy [phy_hold from]
set into_phy [phy_hold to]
puts [format "eco: PHY hold, from its outputs %.1f ps, into its inputs %.1f ps" $from_phy $into_phy]
# A buffer costs hold into the PHY less than it gives hold from it, since the fast corner
# limits the one and the slow corner the other, so the next buffer is judged by the last one's
# cost into the PHY.
set into_step 0.0
while {$from_phy < $phy_target && $into_phy - $into_step > $phy_target && $phy_delays < 3} {
  set phy_pin [get_pins u_phy/clk]
  set phy_net [get_nets -of_objects $phy_pin]
  set driver [[[sta::sta_to_db_net $phy_net] getFirstOutput] getInst]
  set box [$driver getBBox]
  set name clock_phy_delay[incr phy_delays]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_full_name $phy_net] -load_pins $phy_pin \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name $name -net_name $name
  set last $into_phy
  set from_phy [phy_hold from]
  set into_phy [phy_hold to]
  set into_step [expr {$last - $into_phy}]
  puts [format "eco: delay buffer %d before the PHY pin beside %s, hold from the PHY %.1f ps, into it %.1f ps" \
    $phy_delays [$driver getName] $from_phy $into_phy]
}
puts "eco: $phy_delays delay buffers before the PHY pin"
foreach corner {slow fast} {
  foreach end [find_timing_paths -from [get_cells u_phy] -path_delay max -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    puts [format "eco: setup from the PHY at the %s corner %.1f ps" $corner [expr {[$end slack] * 1e12}]]
  }
}

# slew and setup repair
# The routed top with the reset copies missed setup by 57.2 ps at SS on 10 endpoints of the outer
# channels' link edge, and the slew limit on 3 pins of tx_beat, in sign-off. The setup margin
# stands for the wires that the changed nets get when routed again.
repair_design -slew_margin 0
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
puts "eco: after slew and setup repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold repair
# The routed top of the third pass read hold -42.7 ps at the fast corner on the mesh inputs of
# the odd partitions, which the tree stage had met on placement parasitics. The repair runs
# without the incremental global route: in its first run every changed net had lost its wires
# by the time they were counted, and the incremental route stopped with GRT-0116.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)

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
# New cells in or just under the port strip join its group, or the legalizer would move them
# away from the partitions' mesh pins, which sit on the strip's south edge.
set strip [$block findGroup port_buffers]
set strip_box [lindex [[$strip getRegion] getBoundaries] 0]
set strip_cells 0
foreach inst $changed {
  if {[$inst getGroup] ne "NULL"} continue
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$strip_box yMin] - 3 * $dbu && $y <= [$strip_box yMax]} {
    $strip addInst $inst
    incr strip_cells
  }
}
puts "eco: $strip_cells new cells joined the port strip"
hub_adopt
detailed_placement -max_displacement {2000 400}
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
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] 1
    }
  }
}
# Repair itself leaves the nets that it splits without wires.
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    incr unrouted
  }
}
puts "eco: wires removed from [dict size $rerouted] nets, $unrouted nets to route, $routed keep their wires"
if {$unrouted == 0 && [llength $changed] > 0} {
  error "eco: [llength $changed] cells changed but every net keeps its wires"
}

# Global routing gives guides to the nets without wires. Its overflow is reported, and the
# detailed router takes what is left.
global_route -allow_congestion -congestion_report_file $out.congestion.rpt -verbose

write_db ${out}_placed.odb

# detailed route
# The router keeps the routed wires and takes up the markers that the route stage left. In the
# third pass it stopped at pin access on a flop that the ECO had not touched (DRT-1231): that
# cell's nets lose their wires, are given guides again, and the router runs once more. The
# error's own text names the pin only in the log, so the router's output is teed into a string.
proc route_detailed {block out attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out.drc.rpt -verbose 1 -droute_end_iter $::env(TOP_ECO_ITERATIONS)} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return 1
  }
  if {$attempt >= 10 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> cell_name pin_name]} {
    error "eco: detailed route failed: $message"
  }
  puts "eco: detailed route stopped at $cell_name/$pin_name, attempt [expr {$attempt + 1}]: the cell's nets are routed again"
  set cell [$block findInst $cell_name]
  if {$cell eq "NULL"} {
    error "eco: no cell $cell_name"
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -allow_congestion -congestion_report_file $out.congestion_$attempt.rpt
  return 0
}

# Both stops of the third pass were on a flop's scan enable, whose nets kept their wires, so with
# TOP_ECO_ENABLE_NETS at 1 every net on a scan enable pin is routed again from the start. They are
# 273 nets across the whole hub, beside the 819 nets that the ECO of the reset copies build
# routed, and its router's first round ended at 6,922 markers. An ECO of a few cells leaves them
# as routed, and a stop at a pin without access is retried on that cell's nets as above.
set enable_nets [dict create]
foreach inst [expr {$::env(TOP_ECO_ENABLE_NETS) ? [$block getInsts] : {}}] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set enable_nets [$net getName] 1
  }
}
puts "eco: [dict size $enable_nets] scan enable nets routed again"
if {[dict size $enable_nets]} {
  global_route -allow_congestion -congestion_report_file $out.congestion_enable.rpt
}

set attempt 0
while {![route_detailed $block $out $attempt]} {
  incr attempt
}
write_db ${out}_unfilled.odb

# fillers where cells stand, as in the route stage
source flow/top/fill.tcl
fill_rows $block
global_connect
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
