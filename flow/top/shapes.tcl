# Rectangles for the layout picture, one per line: kind x1 y1 x2 y2 in database units
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set listing [open $::env(STAGE_OUTPUT) w]

proc emit {kind box} {
  global listing
  puts $listing "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit die [$block getDieArea]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    emit region $box
  }
}
set phy_box [[$block findInst u_phy] getBBox]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
puts $listing "keep_out [expr {[$phy_box xMin] - $margin}] [$phy_box yMin] [expr {[$phy_box xMax] + $margin}] [expr {[$phy_box yMax] + $margin}]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  if {[$master getName] eq "crayfish_channel"} {
    emit partition [$inst getBBox]
  } elseif {[$master getName] eq "d2d_phy"} {
    emit phy [$inst getBBox]
  } elseif {[$master getType] eq "CORE"} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      emit cell [$inst getBBox]
    } elseif {[$group getName] eq "hub_cells"} {
      emit hub_cell [$inst getBBox]
    } else {
      emit port_buffer [$inst getBBox]
    }
  }
}
close $listing
