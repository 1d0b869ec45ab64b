# crayfish_sb threshold swaps chosen on flat timing, made on the routed top
#
# scripts/flat_vt_swap.tcl chooses them on flat timing of both levels (make flat-vt-swaps) and
# writes flow/top/eco_flat_swaps.txt. Each line names a cell of the top, its cell as timed and
# the faster twin of the same footprint. Every wire stays as routed; the stage stops if a cell is
# missing, is not the cell that the list was chosen on, or is not a threshold twin.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# A swap tells the global router that the cell's nets changed, and with the router not set up in
# the session it stops there (signal 11 in grt::GlobalRouter::addDirtyNet; flow/top/eco_vt.tcl).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

set file [open $::env(ECO_FLAT_SWAPS)]
set lines [split [read $file] "\n"]
close $file
set swapped 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} {
    error "eco_flat: cannot read '$line'"
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_flat: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco_flat: $name is [[$inst getMaster] getName], the list was chosen on $from"
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $from -> base] || $to ne "${base}SL"} {
    error "eco_flat: $from to $to is not a threshold swap"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco_flat: no $to of the same width"
  }
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "eco_flat: net [$net getName] of $name has no wires"
    }
  }
  incr swapped
}
if {!$swapped} {
  error "eco_flat: no swap in $::env(ECO_FLAT_SWAPS)"
}
puts "eco_flat: $swapped cells swapped"
write_db $::env(STAGE_OUTPUT)
