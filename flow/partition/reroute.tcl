# Detailed routing after a change on a routed partition (repair after routing).
#
# The router first runs on the routed database, so that only the nets whose wires were removed
# are routed anew. In a clean rebuild whose partition came out slightly different from the fifth
# pass, that run stopped at a pin without an access point (DRT-1231 at u_rx_lanes/_1976_/SE, a
# cell the ECO had not touched) after 444 violations, most of them on the ECO's new nets; a
# second run after removing that cell's wires started from those 444 and ended at 444
# (171 shorts). The route stage itself routes the same partition clean from its global routes.
#
# So where the first run stops or leaves violations, every signal wire is removed and the router
# runs again on the global routes of this session, as the route stage does. That takes about as
# long as the route stage, and is only run when the first run fails.
#
# Tried on that clean rebuild's repaired database (record "make signoff from a clean checkout",
# fourth run), this second run also ended at 444 violations (171 shorts), the ECO's new nets
# most often named, 133 of them in the 1.08 um margin east of the SRAM column. So the
# cause lay in the ECO's buffers and global routes, not in where the router starts. That slew
# ECO is gone (slew is repaired on the global routes). Where this second run still leaves
# violations, the stage passes with them counted, and sign-off's routing check fails on them.
proc count_router_markers {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  return [regexp -all -line {^violation type:} [exec cat $drc_report]]
}

proc route_changed_nets {reports name} {
  set drc_report $reports/${name}_drc.rpt
  # The error carries only its number, so the router's output is kept in a file as well and
  # the pin is read from there.
  set route_log $reports/${name}_drc_attempt.log
  file delete -force $drc_report
  set failed [catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1]} message]
  set markers [count_router_markers $drc_report]
  if {!$failed && $markers == 0} {
    puts "router violations 0"
    return
  }
  if {$failed} {
    set text [exec cat $route_log]
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      # Any other error stops the stage.
      error $message
    }
    puts "reroute: detailed route on the routed wires stopped at pin $pin without an access point (DRT-1231)"
  } else {
    puts "reroute: detailed route on the routed wires left $markers violations"
  }
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "reroute: wires of $removed nets removed; every net is routed again on the global routes"
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  puts "router violations [count_router_markers $drc_report]"
}
