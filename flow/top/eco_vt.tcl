# crayfish_sb threshold swap on the ECO's routed top: cells on the last setup paths take a faster
# threshold of the same footprint, so that every wire stays as routed
#
# The kit's three thresholds of a cell differ only in the implant layers of its obstruction: the
# pins and the outline are the same, so a swap needs no placement and no routing. After the ECO
# of record "Top ECO on the PHY clock", whose repair had left setup at +5.1 ps on its own
# extraction before routing, the extracted result read -0.6 ps at SS on one arbiter register.
read_db $::env(STAGE_INPUT)
source flow/top/corners.tcl
set block [ord::get_db_block]
# A swap tells the global router that the cell's nets changed, and with the router not set up in
# the session the first run stopped there (signal 11 in grt::GlobalRouter::addDirtyNet). A global
# route sets it up; every net keeps its wires, so it routes none of them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)
global_route -allow_congestion

set ::MODE flow
set ::clock_tree_built 1
source flow/top/crayfish_sb.sdc

# The extraction's SPEF holds names with slashes, so it is read with a bar as its divider, as the
# ECO and the final stage read theirs.
set spef [file rootname $::env(STAGE_OUTPUT)].parasitics.spef
if {[catch {exec grep -c {^\*DIVIDER /$} $::env(ECO_SPEF)} found] || $found != 1} {
  error "eco_vt: no divider line in $::env(ECO_SPEF)"
}
exec sed {s|^\*DIVIDER /$|*DIVIDER \||} $::env(ECO_SPEF) > $spef
sta::set_path_divider |
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
sta::set_path_divider /
sta::with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "eco_vt: drivers without parasitics"
}

proc worst {delay} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
  }
  return $worst
}
set setup_before [worst max]
set hold_before [worst min]
puts [format "eco_vt: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Swaps are made on the database itself. The repair's own threshold moves (repair_timing
# -sequence vt_swap) took three cells on its first run, but the incremental global route behind
# them removed the wires of all seven nets on those cells, which the final stage then found
# unannotated. Here, on the worst failing path that has any, every logic cell with a faster
# threshold of the same footprint takes the fastest one, and the paths are timed again, until
# setup has the margin. A failing path with no such cell is named and passed over; if every
# failing path is such a path, the stage stops.
proc faster {master} {
  set db [ord::get_db]
  foreach {from to} {R SL L SL} {
    if {[regexp "^(.*_ASAP7_75t_)$from\$" [$master getName] -> base]} {
      set other [$db findMaster ${base}$to]
      if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]} {
        return $other
      }
    }
  }
  return NULL
}
set margin $::env(TOP_ECO_VT_MARGIN)
set swaps 0
set rounds 0
set passed {}
while {[worst max] < $margin} {
  if {[incr rounds] > 20} {
    error "eco_vt: 20 rounds and setup still short of $margin ps"
  }
  # A path's objects last only until the next search, so the corner is chosen first.
  set worst_corner ""
  foreach corner {slow fast} {
    foreach end [find_timing_paths -scenes $corner -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {$worst_corner eq "" || [$end slack] < $worst_slack} {
        set worst_corner $corner
        set worst_slack [$end slack]
      }
    }
  }
  set cells {}
  foreach end [find_timing_paths -scenes $worst_corner -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end slack] * 1e12 >= $margin} break
    set end_pin [get_full_name [$end pin]]
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} continue
      set inst [sta::sta_to_db_inst $cell]
      if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && [faster [$inst getMaster]] ne "NULL"
          && $inst ni $cells} {
        lappend cells $inst
      }
    }
    if {[llength $cells]} {
      set slack [expr {[$end slack] * 1e12}]
      break
    }
    if {$end_pin ni $passed} {
      lappend passed $end_pin
      puts [format "eco_vt: %.1f ps at %s, no cell on the path has a faster threshold" [expr {[$end slack] * 1e12}] $end_pin]
    }
  }
  if {![llength $cells]} {
    error [format "eco_vt: setup %.1f ps, and no failing path has a cell with a faster threshold" [worst max]]
  }
  foreach inst $cells {
    set from [[$inst getMaster] getName]
    $inst swapMaster [faster [$inst getMaster]]
    incr swaps
    puts "eco_vt: [$inst getName] $from to [[$inst getMaster] getName], on the path to $end_pin ([format %.1f $slack] ps)"
  }
  puts [format "eco_vt: round %d, setup now %.1f ps" $rounds [worst max]]
}

# Every cell keeps its place, its footprint and its wires: only the threshold suffix may change.
set swapped 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco_vt: new cell $name"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $before -> base_before]
      || ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $after -> base_after] || $base_before ne $base_after} {
    error "eco_vt: $name changed from $before to $after, not a threshold swap"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "eco_vt: net [$net getName] of $name lost its wires"
    }
  }
  incr swapped
}
if {$count != [dict size $masters]} {
  error "eco_vt: [expr {[dict size $masters] - $count}] cells removed"
}
set setup_after [worst max]
set hold_after [worst min]
puts [format "eco_vt: %d cells swapped, setup %.1f ps, hold %.1f ps" $swapped $setup_after $hold_after]
if {$setup_after < $::env(TOP_ECO_VT_MARGIN) || $hold_after < 0} {
  error "eco_vt: setup short of $::env(TOP_ECO_VT_MARGIN) ps or hold below 0 after the swap"
}
write_db $::env(STAGE_OUTPUT)
