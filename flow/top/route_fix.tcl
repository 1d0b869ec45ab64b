# crayfish_sb route repair: the signal nets of the router's last markers are routed again
#
# The route stage ends at round 7, before the router's stubborn-tiles rounds, whose workers ran
# the machine out of memory. Most markers it leaves are shorts where a signal wire on M3 crosses
# a supply stack's M3 bar in the hub. In a new session the router routes only the nets whose
# wires were removed, around everything else as it stands.
set_thread_count $::env(TOP_THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Each pass reroutes the signal nets that the last markers name. On the frozen outline the
# first pass took the route stage's 43 shorts to 7, on other nets, a second pass to 3, and a
# third left those 3.
proc marked_nets {report_file} {
  set nets {}
  set markers 0
  set boxes {}
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $report
  if {[llength $boxes] != $markers} {
    error "route_fix: $markers markers but [llength $boxes] boxes in $report_file"
  }
  return [list $markers $nets $boxes]
}

# Signal nets with a pin within reach of a marker. A marker that a pass of its own nets leaves in
# place sits where the neighbouring nets hold the tracks around the bar (the third pass by hand
# left the second's 3), so from the second pass on these nets are routed again too, and the
# router can move them aside. Clock nets keep their wires.
proc window_nets {boxes reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend windows [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
                          [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {[$cell xMax] < $wx0 || [$cell xMin] > $wx1 || [$cell yMax] < $wy0 || [$cell yMin] > $wy1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        if {$name ni $nets} {
          lappend nets $name
        }
      }
      break
    }
  }
  return $nets
}

set_routing_layers -signal M2-M7 -clock M4-M7
set rpt [file rootname $::env(STAGE_OUTPUT)]
set report_file $::env(ROUTE_DRC)
for {set pass 1} {$pass <= $::env(TOP_ROUTE_FIX_PASSES)} {incr pass} {
  lassign [marked_nets $report_file] markers nets boxes
  puts "route_fix: pass $pass, $markers markers on [llength $nets] signal nets"
  if {!$markers} {
    break
  }
  if {$pass > 1} {
    set near [window_nets $boxes $::env(TOP_ROUTE_FIX_REACH)]
    set added 0
    foreach name $near {
      if {$name ni $nets} {
        lappend nets $name
        incr added
      }
    }
    puts "route_fix: $added more signal nets with a pin within $::env(TOP_ROUTE_FIX_REACH) um of a marker"
  }
  set removed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_fix: no net $name in the routed database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "route_fix: wires of $removed nets removed"
  set report_file $rpt.pass$pass.drc.rpt
  detailed_route -output_drc $report_file -verbose 1 -droute_end_iter $::env(TOP_ROUTE_FIX_ITERATIONS)
}
lassign [marked_nets $report_file] markers nets boxes
puts "route_fix: $markers markers left"
file copy -force $report_file $rpt.drc.rpt
write_db [file rootname $::env(STAGE_OUTPUT)]_unfilled.odb

source flow/top/fill.tcl
fill_rows $block
global_connect
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
