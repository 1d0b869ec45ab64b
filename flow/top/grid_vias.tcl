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

# M3 of the grid's M2 to M7 stacks
# pdngen centres each stack on its M7 strap, mostly 7 nm off the M3 tracks, and lands V2 and V3
# on one 522 x 34 nm M3 bar. A signal V2 on the M2 track next to the rail then ends 14 nm short
# of the bar, where the rule is 18, and the track east of the bar passes it at 11 nm. The router
# leaves such pairs where the hub is full (six in the fifth pass). This step trims the bar to the
# V3 cut's 24 nm, so that such a via clears it by 19 nm, and rebuilds each V2 array on the M3
# tracks. A 24 nm bar ends in end-of-line edges, whose keep-out reaches 31 nm, so the bar ends
# 23 nm past its last cut: it covers 5 nm of the next track and clears the one after by 31 nm.
#
# With the bars on the tracks, the frozen outline's first route still left 43 M3 shorts, and two
# repair passes 7 and 3: signal wires across a bar in the hub, where each of the 6,105 stacks
# took 16 M3 tracks out of the hub's rows (record "Top routed on the frozen outline"). The V3
# array therefore keeps its middle STACK_V3_CUTS cuts (4 of pdngen's 10), and the bar and the V2
# array under it shrink with it, to about 7 tracks. V4 above keeps its 9 cuts on M4, which the
# V3 cuts' M4 joins inside. The stack's path is its single V5 cut (11.8 ohm) in series with the
# arrays; 4 V3 and about 5 V2 cuts in place of 10 and 14 add a few ohm to its 17.4, under 1 mV
# at the largest stack current of the fifth pass's sign-off (114 uA). flow/top/ir.tcl estimates
# the grid's drop.
set STACK_V3_CUTS 4
proc grid_stack_m3 {block} {
  global STACK_V3_CUTS
  set tech [ord::get_db_tech]
  set m3 [$tech findLayer M3]
  set xs [[$block findTrackGrid $m3] getGridX]
  set track_origin [lindex $xs 0]
  set track_pitch [expr {[lindex $xs 1] - $track_origin}]
  set end_enclosure [expr {2 * $track_pitch - [$m3 getWidth] - 31}]
  set reach_out [expr {[$m3 getWidth] / 2 + $end_enclosure}]

  # V3 arrays with their M3 cut to the cut's height
  set v3_reach [dict create]
  set v3_half ""
  foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V3" || [$params getBottomLayer] ne $m3} continue
    if {[$params getNumCutRows] != 1} {
      error "grid_vias: [$via getName] has more than one row of cuts"
    }
    set half [expr {[$params getYCutSize] / 2}]
    if {$v3_half ne "" && $half != $v3_half} {
      error "grid_vias: V3 arrays with cuts of [expr {2 * $v3_half}] and [expr {2 * $half}] nm"
    }
    set v3_half $half
    # the deck wants 5 nm of M3 past the V3 cuts at the bar's ends
    set cols [expr {min([$params getNumCutCols], $STACK_V3_CUTS)}]
    $params setNumCutCols $cols
    dict set v3_reach [$via getName] [expr {($cols * [$params getXCutSize] + ($cols - 1) * [$params getXCutSpacing]) / 2
                                            + max([$params getXBottomEnclosure], 5)}]
    $params setYBottomEnclosure 0
    set name "[$via getName]_m3"
    if {[$block findVia $name] eq "NULL"} {
      [odb::dbVia_create $block $name] setViaParams $params
    }
  }
  if {$v3_half eq ""} {
    error "grid_vias: no V3 array in the grid"
  }

  # V2 arrays by name
  set v2_params [dict create]
  foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V2"} continue
    if {[$params getNumCutRows] != 1 || ([$params getXCutSize] + [$params getXCutSpacing]) != $track_pitch} {
      error "grid_vias: [$via getName] has cuts off the M3 track pitch"
    }
    $params setYTopEnclosure [expr {$v3_half - [$params getYCutSize] / 2}]
    dict set v2_params [$via getName] $params
  }

  # each stack: V3 in place, V2 on the tracks under it, M3 fill dropped
  set stacks 0
  set fills 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set v2_boxes {}
      set reach [dict create]
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $m3 && [$box getWireShapeType] eq "DRCFILL"} {
            odb::dbSBox_destroy $box
            incr fills
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set via_name [$via getName]
        if {[dict exists $v2_params $via_name]} {
          lappend v2_boxes $box
        } elseif {[dict exists $v3_reach $via_name]} {
          dict set reach [$box getViaXY] [dict get $v3_reach $via_name]
          set shape [$box getWireShapeType]
          lassign [$box getViaXY] x y
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire [$block findVia "${via_name}_m3"] $x $y $shape
        }
      }
      foreach box $v2_boxes {
        set xy [$box getViaXY]
        if {![dict exists $reach $xy]} {
          error "grid_vias: no V3 array over the V2 array at $xy"
        }
        lassign $xy x y
        set west [expr {$x - [dict get $reach $xy]}]
        set east [expr {$x + [dict get $reach $xy]}]
        set first [expr {$track_origin + int(floor(double($west + $reach_out - $track_origin) / $track_pitch)) * $track_pitch}]
        set last [expr {$track_origin + int(ceil(double($east - $reach_out - $track_origin) / $track_pitch)) * $track_pitch}]
        set cols [expr {($last - $first) / $track_pitch + 1}]
        set via_name [[$box getBlockVia] getName]
        if {![regsub {_\d+_\d+_\d+_\d+$} $via_name "_1_${cols}_${track_pitch}_${track_pitch}_m3" name]} {
          error "grid_vias: $via_name is not named as pdngen names its arrays"
        }
        set new_via [$block findVia $name]
        if {$new_via eq "NULL"} {
          set params [dict get $v2_params $via_name]
          $params setNumCutCols $cols
          $params setXTopEnclosure $end_enclosure
          set new_via [odb::dbVia_create $block $name]
          $new_via setViaParams $params
        }
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $new_via [expr {($first + $last) / 2}] $y $shape
        incr stacks
      }
    }
  }
  puts "grid_vias: $stacks stacks with V2 on the M3 tracks and an M3 bar of [expr {2 * $v3_half}] nm, $fills M3 fills dropped"
  return $stacks
}
