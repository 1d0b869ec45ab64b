# crayfish_sb power grid: rails, M7 straps onto the partitions, M8 and M9 mesh, bumps
read_db $::env(STAGE_INPUT)
source flow/top/setup.tcl
source flow/top/bumps.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 straps lie on the PHY's own M8 supply straps, so its pins set their phase
set phy [$block findInst u_phy]
set phy_y [expr {[[$phy getBBox] yMin] / double($dbu)}]
set m8_width 2.0
set m8_pitch 10.0
foreach net_name {VDD VSS} {
  set centres {}
  foreach mpin [[[$phy getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set m8_offset($net_name) [expr {fmod($phy_y + [tcl::mathfunc::min {*}$centres] - $core_y + $m8_pitch, $m8_pitch)}]
}

# Core grid
# M8 straps are 2 um wide, the deck's limit, and alternate VDD and VSS every 5 um. M9 has 24 straps
# of 1 um in each 50 um, eight under every bump column of one net and the rest mixed, as the bump
# plan gives them. pdngen drops any strap of 1 um or more whose gap is narrower than the strap, so
# M9 is about half metal at best.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.428
foreach net_name {VDD VSS} {
  add_pdn_stripe -grid core -layer M8 -nets $net_name -width $m8_width -pitch $m8_pitch -offset [format %.3f $m8_offset($net_name)]
}
foreach strap $m9_straps {
  lassign $strap net_name centre
  set offset [expr {fmod($centre - $core_x + $m9_period, $m9_period)}]
  add_pdn_stripe -grid core -layer M9 -nets $net_name -width $m9_width -pitch $m9_period -offset [format %.3f $offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# default via arrays break the deck's cut spacing on V8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition supply pins on M6, under the M7 straps
define_pdn_grid -name partitions -macro -cells crayfish_channel -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The PHY's supply pins on M8 meet the M9 straps that pass over it. There are no bumps over the
# PHY, so its current comes sideways from the bumps on the keep-out border.
define_pdn_grid -name phy -macro -cells d2d_phy -voltage_domains CORE
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114

pdngen

# M2 to M7 stacks onto the M3 tracks (flow/top/grid_vias.tcl)
source flow/top/grid_vias.tcl
grid_stack_m3 $block

# pdngen stops the core M8 straps short of the PHY's pins. Short M8 pieces on each pin's ends
# reach back across the keep-out to the core straps of the same net, so that the bumps on the
# west and east borders feed the pins directly.
set m8 [[ord::get_db_tech] findLayer M8]
set reach [expr {round(10.0 * $dbu)}]
set overlap [expr {round(1.0 * $dbu)}]
set half_width [expr {round($m8_width / 2 * $dbu)}]
set phy_box [$phy getBBox]
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach mpin [[[$phy getMaster] findMTerm $net_name] getMPins] {
    set rows {}
    foreach box [$mpin getGeometry] {
      dict lappend rows [expr {[$box yMin] + [$box yMax]}] [$box xMin] [$box xMax]
    }
    dict for {twice_y xs} $rows {
      set y [expr {[$phy_box yMin] + $twice_y / 2}]
      set west [expr {[$phy_box xMin] + [tcl::mathfunc::min {*}$xs]}]
      set east [expr {[$phy_box xMin] + [tcl::mathfunc::max {*}$xs]}]
      odb::dbSBox_create $swire $m8 [expr {[$phy_box xMin] - $reach}] [expr {$y - $half_width}] \
        [expr {$west + $overlap}] [expr {$y + $half_width}] STRIPE
      odb::dbSBox_create $swire $m8 [expr {$east - $overlap}] [expr {$y - $half_width}] \
        [expr {[$phy_box xMax] + $reach}] [expr {$y + $half_width}] STRIPE
    }
  }
}

# Bumps
# Each bump is a 16 um pad over the M9 straps of its net, and the straps under it are a block pin
# of that net.
set m9 [[ord::get_db_tech] findLayer M9]
set counts {VDD 0 VSS 0}
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend straps($net_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

foreach bump $bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set half [expr {$bump_pad / 2}]
  set west [expr {round(($x - $half) * $dbu)}]
  set south [expr {round(($y - $half) * $dbu)}]
  set east [expr {round(($x + $half) * $dbu)}]
  set north [expr {round(($y + $half) * $dbu)}]
  set bpin "NULL"
  foreach box $straps($net_name) {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $west)}]
    set y1 [expr {max($y1, $south)}]
    set x2 [expr {min($x2, $east)}]
    set y2 [expr {min($y2, $north)}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    if {$bpin eq "NULL"} {
      set bpin [odb::dbBPin_create $bterm]
    }
    odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
  }
  if {$bpin eq "NULL"} {
    error "no $net_name strap under the bump at $x $y"
  }
  $bpin setPlacementStatus FIRM
  dict incr counts $net_name
}
puts "pdn: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS bumps"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(STAGE_OUTPUT)
