# Hub region membership
# A cell that a stage creates joins no group, and the placers keep every cell outside a group
# out of its region. The scan swap recreates each flop, so in the second top pass all hub flops
# had left the group: they sat at 95% density in a strip along the region's north edge, with
# the region below them at 30%, and that strip was where the global route overflowed.
# Before each placement, cells of the hub's units that lie in or near the region join its group,
# and so does any new cell that repair has put inside it.
proc hub_adopt {{reach 10.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group [$block findGroup hub_cells]
  if {$group eq "NULL"} {
    if {[odb::dbBoolProperty_find $block hub_released] ne "NULL"} {
      puts "hub: region released after global placement, no group to join"
      return 0
    }
    error "hub_adopt: no group hub_cells"
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set margin [expr {round($reach * $dbu)}]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue

    # units by name
    set name [string map {\\ ""} [$inst getName]]
    # The released reset's copies of the queues (0 to 7), tx_arbiter (9), tx_beat (10) and
    # rx_beat (11) go with their groups (rtl/crayfish_sb.sv, RESET_* indices).
    set named [regexp {^(g_queue\[|u_tx_arbiter/|u_tx_beat/|u_rx_beat/|u_reset_sync/g_copy\[([0-7]|9|1[01])\]\.u_copy/)} $name]

    # An unplaced cell is taken by name alone, a placed one by where it lies.
    if {[$inst getPlacementStatus] eq "NONE"} {
      set take $named
    } else {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      set inside [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
      set near [expr {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin
        && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin}]
      set take [expr {$inside || ($named && $near)}]
    }
    if {$take} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "hub: $adopted cells joined the hub group, [llength [$group getInsts]] in all"
  return $adopted
}

# Releasing the region after global placement
# With the hub group in place, the legalizer's group pass failed on the grant stage's netlist
# (26,814 members) and fell back to packing the group from the region's corners: hub cells moved
# 18.5 um on average and up to 141 um, HPWL +73%. With the region and group removed, the same
# database legalized in 12 s with 0.4 um average and 10.4 um largest moves, HPWL +2% (record
# "Top, grant stage trial"). Global placement has already put the hub's cells in the region, so
# every later step keeps them there by legalizing near where they lie.
proc hub_release {} {
  set block [ord::get_db_block]
  set group [$block findGroup hub_cells]
  if {$group eq "NULL"} {
    error "hub_release: no group hub_cells"
  }
  set region [$group getRegion]
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  odb::dbBoolProperty_create $block hub_released 1
  puts "hub: region released, [llength $members] cells left the group"
}
