# V6 cut pitch in the grid's via stacks
# pdngen builds the M2 to M7 stacks with eight V6 cuts at a 66 nm pitch, 34 nm apart, and the
# deck wants 45 nm between cuts (V6.S.1-2-3). A cut pitch on that connection would thin V2 to V5
# as well, so this step rebuilds the V6 arrays alone: six cuts at the kit's generate pitch of
# 78 nm, in the same M6 and M7 shapes. The stack's V5 has a single cut, so fewer V6 cuts do not
# narrow its path.
proc grid_v6_repitch {block} {
  set pitch 78
  set changed 0
  foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    set cut_layer [$params getCutLayer]
    if {$cut_layer eq "NULL" || [$cut_layer getName] ne "V6"} continue
    set cut [$params getXCutSize]
    if {[$params getNumCutRows] != 1 || [$params getXCutSpacing] + $cut >= $pitch} continue

    # same outline on M6 and M7, fewer cuts at the wider pitch
    set cols [$params getNumCutCols]
    set bottom_width [expr {$cols * $cut + ($cols - 1) * [$params getXCutSpacing] + 2 * [$params getXBottomEnclosure]}]
    set top_width [expr {$cols * $cut + ($cols - 1) * [$params getXCutSpacing] + 2 * [$params getXTopEnclosure]}]
    set enclosure 11
    set new_cols [expr {($bottom_width - 2 * $enclosure + $pitch - $cut) / $pitch}]
    set span [expr {$new_cols * $cut + ($new_cols - 1) * ($pitch - $cut)}]
    if {($bottom_width - $span) % 2 || ($top_width - $span) % 2} {
      error "grid_vias: [$via getName] does not centre $new_cols cuts"
    }
    regsub {_\d+_\d+_\d+_\d+$} [$via getName] "_1_${new_cols}_${pitch}_${pitch}" name
    set new_via [$block findVia $name]
    if {$new_via eq "NULL"} {
      set new_via [odb::dbVia_create $block $name]
      $new_via setViaGenerateRule [$via getViaGenerateRule]
      $params setNumCutCols $new_cols
      $params setXCutSpacing [expr {$pitch - $cut}]
      $params setYCutSpacing [expr {$pitch - $cut}]
      $params setXBottomEnclosure [expr {($bottom_width - $span) / 2}]
      $params setXTopEnclosure [expr {($top_width - $span) / 2}]
      $new_via setViaParams $params
    }

    # every grid box that uses the old array
    set boxes 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box getBlockVia] ne $via} continue
          set xy [$box getViaXY]
          set shape [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $new_via [lindex $xy 0] [lindex $xy 1] $shape
          incr boxes
        }
      }
    }
    if {$boxes} {
      puts "grid_vias: [$via getName] to $name at $boxes places"
    }
    incr changed $boxes
  }
  return $changed
}
