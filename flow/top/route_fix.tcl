# crayfish_sb route repair: the signal nets of the router's last markers are routed again
#
# The route stage ends at round 7, before the router's stubborn-tiles rounds, whose workers ran
# the machine out of memory. Most markers it leaves are shorts where a signal wire on M3 crosses
# a supply stack's M3 bar in the hub. In a new session the router routes only the nets whose
# wires were removed, around everything else as it stands.
set_thread_count $::env(TOP_THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# nets named in the route stage's markers
set nets {}
set markers 0
set report [open $::env(ROUTE_DRC)]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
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
puts "route_fix: $markers markers of the route stage on [llength $nets] signal nets"

if {$markers} {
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
  set_routing_layers -signal M2-M7 -clock M4-M7
  set rpt [file rootname $::env(STAGE_OUTPUT)]
  detailed_route -output_drc $rpt.drc.rpt -verbose 1 -droute_end_iter $::env(TOP_ROUTE_FIX_ITERATIONS)
  puts "route_fix: [regexp -all -line {^violation type:} [exec cat $rpt.drc.rpt]] markers left"
}
write_db [file rootname $::env(STAGE_OUTPUT)]_unfilled.odb

source flow/top/fill.tcl
fill_rows $block
global_connect
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
