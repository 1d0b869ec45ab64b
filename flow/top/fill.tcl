# crayfish_sb fill: fillers where cells stand, none in the empty stretches between taps
#
# Sourced by the route stage on the routed database. Filling every row put 4.58 million fillers
# into the top's empty area below the partitions (fifth pass: 4.68 million instances, a 1.18 GB
# database against 0.17 GB unfilled), and every later reader of the database paid for them.
#
# Every cell keeps an unbroken line of fillers to a tap, so that its n-well reaches one as when
# every row is filled (the taps stand in every row, about 50 um apart). In a row, between two taps,
# only the widest gap is left empty; between a tap and an end of the row, only the gap at the end;
# and every gap between taps alone. Gaps narrower than fill_keep_um are filled all the same, so
# that no narrow space opens between cells.
#
# The filler placer fills whole rows, and fillers placed and then taken out leave their room in
# the database (3.7 million taken out left it at 0.51 GB). So the rows are cut to the gaps that
# are to be filled, the placer fills them, and the rows are made again as they were.
#
# Plain fillers only: decap cells added after routing can break spacing to the wires. Each
# threshold voltage needs its own fillers (DPL-0050, no fillers found for LVTN).

# The gaps of one interval of a row, which lies between taps or ends of a row, that stay empty.
# items holds the interval's cells and gaps in order: {cell} or {gap X0 X1}.
proc fill_empty {items left right keep} {
  set gaps {}
  set cells 0
  foreach item $items {
    if {[lindex $item 0] eq "gap"} {
      lappend gaps $item
    } else {
      incr cells
    }
  }
  set empty {}
  if {!$cells} {
    set empty $gaps
  } elseif {$left eq "tap" && $right eq "tap"} {
    set widest {}
    foreach gap $gaps {
      if {$widest eq {} || [fill_width $gap] > [fill_width $widest]} {
        set widest $gap
      }
    }
    if {$widest ne {}} {
      set empty [list $widest]
    }
  } else {
    if {$left eq "start" && [lindex $items 0 0] eq "gap"} {
      lappend empty [lindex $items 0]
    }
    if {$right eq "end" && [lindex $items end 0] eq "gap"} {
      lappend empty [lindex $items end]
    }
  }
  set kept {}
  foreach gap $empty {
    if {[fill_width $gap] >= $keep} {
      lappend kept [lrange $gap 1 2]
    }
  }
  return $kept
}

proc fill_width {gap} {
  expr {[lindex $gap 2] - [lindex $gap 1]}
}

# The empty gaps of one stretch of row from x0 to x1, given its cells {X0 X1 KIND} in order.
proc fill_stretch {x0 x1 cells keep} {
  set empty {}
  set items {}
  set left start
  set at $x0
  foreach cell $cells {
    lassign $cell c0 c1 kind
    if {$c0 > $at} {
      lappend items [list gap $at $c0]
    }
    if {$kind eq "t"} {
      lappend empty {*}[fill_empty $items $left tap $keep]
      set items {}
      set left tap
    } else {
      lappend items cell
    }
    set at $c1
  }
  if {$x1 > $at} {
    lappend items [list gap $at $x1]
  }
  lappend empty {*}[fill_empty $items $left end $keep]
  if {$left eq "start" && [lsearch -exact $items cell] >= 0} {
    incr ::fill_untapped
  }
  return $empty
}

proc fill_rows {block {fill_keep_um 1.0}} {
  set keep [expr {round($fill_keep_um * [$block getDbUnitsPerMicron])}]
  set ::fill_untapped 0

  # the cells of each row height: t tap, c any other cell
  set at [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
      error "fill: the rows hold fillers already ([$inst getName])"
    }
    set box [$inst getBBox]
    dict lappend at [$box yMin] [list [$box xMin] [$box xMax] [expr {$type eq "CORE_WELLTAP" ? "t" : "c"}]]
  }

  # the rows as they are, and the stretches of each height, abutting rows joined
  set rows {}
  set spans [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    lappend rows [list [$row getName] $site $x $y [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $site]
  }

  # rows cut to the gaps that are to be filled
  set cut {}
  set site_width {}
  dict for {y list} $spans {
    set list [lsort -integer -index 0 $list]
    set stretches {}
    foreach span $list {
      if {[llength $stretches] && [lindex $stretches end 1] == [lindex $span 0]} {
        lset stretches end 1 [lindex $span 1]
      } else {
        lappend stretches $span
      }
    }
    set cells [lsort -integer -index 0 [expr {[dict exists $at $y] ? [dict get $at $y] : {}}]]
    foreach stretch $stretches {
      lassign $stretch x0 x1 orient site
      set inside {}
      foreach cell $cells {
        if {[lindex $cell 0] >= $x0 && [lindex $cell 1] <= $x1} {
          lappend inside $cell
        }
      }
      set from $x0
      foreach gap [concat [fill_stretch $x0 $x1 $inside $keep] [list [list $x1 $x1]]] {
        lassign $gap g0 g1
        if {$g0 > $from} {
          lappend cut [list $site $from $y $orient [expr {$g0 - $from}]]
        }
        set from $g1
      }
    }
  }

  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  set index 0
  foreach piece $cut {
    lassign $piece site x y orient width
    set count [expr {$width / [$site getWidth]}]
    if {$count * [$site getWidth] != $width} {
      error "fill: a stretch at ($x $y) is not a whole number of sites"
    }
    odb::dbRow_create $block FILL_ROW_[incr index] $site $x $y $orient HORIZONTAL $count [$site getWidth]
  }
  set fill_masters {}
  foreach vt {R L SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fill_masters
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  foreach row $rows {
    lassign $row name site x y orient direction count spacing
    odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
  }

  set fillers 0
  foreach inst [$block getInsts] {
    incr fillers [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  }
  if {$::fill_untapped} {
    puts "fill: $::fill_untapped stretches of row hold cells and no tap; their gaps are all filled"
  }
  puts [format "fill: %d rows cut into %d stretches to fill, %d fillers" [llength $rows] [llength $cut] $fillers]
}
