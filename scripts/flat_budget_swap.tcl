# Threshold swaps on the top's cells before a partition copy's inputs, chosen on the partition's
# setup budget outside it, in flat timing of both levels
#
# scripts/flat_vt_swap.tcl chooses swaps on slack, and stops where the worst path lies inside a
# partition. A copy's inputs can use more than the budget outside the partition while every flat
# path still meets setup: on the build of record "make signoff from a clean checkout" (sixth run)
# the top used 842.3 ps outside u_channel_0's link inputs, against 820 ps, on a chain of RVT
# repeaters from u_rx_beat, with flat setup met there by 19.4 ps. This session is the flat run of
# scripts/flat_timing.tcl (FLAT_* variables as make flat-budget-swaps sets them). On the latest of
# the copy's inputs of the group, every logic cell of the top on the worst path to it takes SLVT,
# chosen as scripts/flat_vt_swap.tcl chooses them, until the latest arrival, less the copy's mean
# clock (FLAT_SWAP_MEAN, ps, from boundary.tsv of the flat run), is within the budget less
# FLAT_SWAP_MARGIN ps. The swaps go to FLAT_SWAP_LIST, one cell a line, for flow/top/eco_flat.tcl.
# With FLAT_SWAP_APPLY, the session makes the swaps of that list instead of choosing, and reports.
source scripts/flat_timing.tcl

set copy $::env(FLAT_SWAP_COPY)
set group $::env(FLAT_SWAP_GROUP)
set budget $::env(FLAT_SWAP_BUDGET)
set margin $::env(FLAT_SWAP_MARGIN)
set mean $::env(FLAT_SWAP_MEAN)
proc faster {cell} {
  set name [get_full_name $cell]
  if {[string match u_channel_* $name] || $name eq "u_phy"} { return "" }
  set ref [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|ICG)} $ref] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $ref -> base]} { return "" }
  set other [get_lib_cells -quiet */${base}SL]
  if {[llength $other] != 1} { return "" }
  return $other
}
# leaf pins behind the copy's inputs of the group, as scripts/flat_timing.tcl finds them
set leaves {}
foreach port [get_pins $copy/$group] {
  if {[get_property $port direction] ne "input"} continue
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    if {[string first $copy/ [get_full_name $pin]] == 0} { lappend leaves $pin }
  }
}
if {![llength $leaves]} {
  error "flat_budget_swap: no leaf pin behind the inputs $copy/$group"
}
proc latest {leaves} {
  set worst -1e30
  set at ""
  foreach pin $leaves {
    foreach edge {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $edge]
      if {$value ne "" && $value > $worst} { set worst $value; set at $pin }
    }
  }
  if {$at eq ""} {
    error "flat_budget_swap: no arrival at the leaf pins"
  }
  return [list $worst $at]
}
proc report {label} {
  lassign [latest $::leaves] worst pin
  puts [format "flat_budget_swap: %s, latest %.1f ps at %s, %.1f ps of %.1f used outside, setup %.1f ps, hold %.1f ps" \
    $label $worst [get_full_name $pin] [expr {$worst - $::mean}] $::budget \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return [expr {$worst - $::mean}]
}
puts "flat_budget_swap: [llength $leaves] leaf pins behind $copy/$group inputs, mean clock $mean ps"
report before
set swaps {}
if {[info exists ::env(FLAT_SWAP_APPLY)]} {
  set file [open $::env(FLAT_SWAP_APPLY)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line name from to
    set cell [get_cells $name]
    if {[get_property $cell ref_name] ne $from} {
      error "flat_budget_swap: $name is [get_property $cell ref_name], the list names $from"
    }
    replace_cell $cell [get_lib_cells */$to]
    lappend swaps [list $name $from $to]
  }
  close $file
  report "[llength $swaps] swaps of $::env(FLAT_SWAP_APPLY)"
  return
}
for {set round 1} {[set used [report "round $round"]] > $budget - $margin} {incr round} {
  if {$round > 20} {
    error "flat_budget_swap: 20 rounds and still [format %.1f $used] ps used outside"
  }
  lassign [latest $leaves] worst pin
  set chosen 0
  foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    foreach path_pin [[$end path] pins] {
      if {[get_property $path_pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $path_pin]
      if {[llength $cell] != 1 || [faster $cell] eq ""} continue
      set to [faster $cell]
      lappend swaps [list [get_full_name $cell] [get_property $cell ref_name] [get_name $to]]
      replace_cell $cell $to
      incr chosen
    }
  }
  if {!$chosen} {
    error "flat_budget_swap: no cell of the top with a faster threshold on the path to [get_full_name $pin]"
  }
}
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$hold < 0} {
  error "flat_budget_swap: hold below 0 after the swaps"
}
set list [open $::env(FLAT_SWAP_LIST) w]
puts $list "# Threshold swaps of the top's cells before $copy's $group inputs, chosen on its budget of $budget ps"
puts $list "# outside, in flat timing at $corner in $::env(FLAT_MODE)."
puts $list "# Generated by scripts/flat_budget_swap.tcl (make flat-budget-swaps); do not edit."
puts $list [format "# %.1f ps used outside after the swaps, setup %.1f ps, hold %.1f ps" $used \
  [expr {[sta::worst_slack_cmd max] * 1e12}] $hold]
foreach swap $swaps {
  puts $list [join $swap " "]
}
close $list
puts "flat_budget_swap: [llength $swaps] cells written to $::env(FLAT_SWAP_LIST)"
