# crayfish_sb power grid: rails, M7 straps onto the partitions, M8 and M9 mesh, bumps
read_db $::env(STAGE_INPUT)
source flow/top/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 are capped at 2 um a strap. M8 alternates VDD and VSS, since no bump lands on it.
# M9 is nearly solid, with 24 straps in every 50 um: eight VDD straps as wide as a 16 um pad
# under each VDD bump column (x = 25 + 50i), eight VSS straps under each VSS column (x = 50i),
# and VSS and VDD alternating in the gaps between.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.428
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.5
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_step [expr {25.0 / 12}]
set strap_nets {VDD VDD VDD VDD VDD VDD VDD VDD VSS VDD VSS VDD VSS VSS VSS VSS VSS VSS VSS VSS VDD VSS VDD VSS}
for {set index 0} {$index < 24} {incr index} {
  set left [format %.3f [expr {fmod(17.0 - $core_x + $index * $strap_step, 50.0)}]]
  add_pdn_stripe -grid core -layer M9 -nets [lindex $strap_nets $index] -width 1.6 -pitch 50.0 -offset $left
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
# PHY, so its current comes sideways from the bumps around the keep-out.
define_pdn_grid -name phy -macro -cells d2d_phy -voltage_domains CORE
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114

pdngen

# Bumps
# Each bump is a 16 um pad over the M9 straps of its net, and the straps under it are a block pin
# of that net. There are none over the PHY and its keep-out, and a row at 25 um pitch lines the
# keep-out on its north, east and west sides.
set pad 16.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set phy [$block findInst u_phy]
set phy_box [$phy getBBox]
set keep_out 10.0
set guard_west [expr {[$phy_box xMin] / double($dbu) - $keep_out}]
set guard_east [expr {[$phy_box xMax] / double($dbu) + $keep_out}]
set guard_north [expr {[$phy_box yMax] / double($dbu) + $keep_out}]
set m9 [[ord::get_db_tech] findLayer M9]
set bumps {VDD 0 VSS 0}

# M9 straps by net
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

proc add_bump {net_name x y} {
  global block dbu pad m9 bumps straps
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set half [expr {$pad / 2}]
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
  dict incr bumps $net_name
}

proc clear_of_phy {x y} {
  global pad guard_west guard_east guard_north
  set half [expr {$pad / 2}]
  return [expr {$x + $half <= $guard_west || $x - $half >= $guard_east || $y - $half >= $guard_north}]
}

proc inside_die {x y} {
  global pad die_width die_height
  set half [expr {$pad / 2}]
  return [expr {$x - $half >= 0 && $y - $half >= 0 && $x + $half <= $die_width && $y + $half <= $die_height}]
}

# chip bump grid
for {set x 0.0} {$x <= $die_width} {set x [expr {$x + 25.0}]} {
  for {set y 0.0} {$y <= $die_height} {set y [expr {$y + 50.0}]} {
    set net_name [expr {fmod($x, 50.0) == 0.0 ? "VSS" : "VDD"}]
    set row_y [expr {$net_name eq "VSS" ? $y : $y + 25.0}]
    if {[inside_die $x $row_y] && [clear_of_phy $x $row_y]} {
      add_bump $net_name $x $row_y
    }
  }
}

# north row, on the M9 straps just outside the keep-out
set row_y [expr {$guard_north + $pad / 2}]
for {set x [expr {ceil($guard_west / 25.0) * 25.0}]} {$x <= $guard_east} {set x [expr {$x + 25.0}]} {
  add_bump [expr {fmod($x, 50.0) == 0.0 ? "VSS" : "VDD"}] $x $row_y
}

# M9 straps carry one net each, so the west and east rows step between the VDD and the VSS strap
# nearest the keep-out, 25 um apart in both directions.
set west_inner [expr {floor(($guard_west - $pad / 2) / 25.0) * 25.0}]
set east_inner [expr {ceil(($guard_east + $pad / 2) / 25.0) * 25.0}]
for {set y [expr {$pad / 2}]} {$y < $guard_north} {set y [expr {$y + 25.0}]} {
  set step [expr {round(($y - $pad / 2) / 25.0) % 2}]
  foreach x [list [expr {$west_inner - 25.0 * $step}] [expr {$east_inner + 25.0 * $step}]] {
    add_bump [expr {fmod($x, 50.0) == 0.0 ? "VSS" : "VDD"}] $x $y
  }
}
puts "pdn: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(STAGE_OUTPUT)
