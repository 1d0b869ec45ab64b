# crayfish_sb static drop estimate, fed at the bump points, typical corner
read_db $::env(STAGE_INPUT)
set corner TT
source flow/top/setup.tcl
source flow/top/bumps.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set supply 0.70

# Sheet and cut resistances in ohms, as sign-off takes them from the kit. The kit gives M8 and M9
# none, so they take M7's, and PSM stops without them (PSM-0021).
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

create_clock -name core_clk -period 943 [get_ports clk]
set_power_activity -input -activity 0.2

# Bump points
# PSM feeds a net over all of its block pins. The bump pins become plain straps here, and one pin
# of small squares on the straps under each pad takes their place, as sign-off does it.
set m9 [$tech findLayer M9]
set point_half [expr {round(0.5 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set source_pin($net_name) [odb::dbBPin_create [lindex [$net getBTerms] 0]]
}
foreach point $bump_sources {
  lassign $point net_name x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $source_pin($net_name) $m9 [expr {$x - $point_half}] [expr {$y - $point_half}] \
    [expr {$x + $point_half}] [expr {$y + $point_half}]
}
foreach net_name {VDD VSS} {
  $source_pin($net_name) setPlacementStatus FIRM
}

# Macro currents at 0.70 V
# The PHY draws 60 mA. A partition draws 24 mA for its SRAMs and about 8.6 mA of logic: its
# synthesized netlist reads 1.9 mW at 20% input activity, and we allow three times that for the
# clock tree, wires and repair buffers.
set phy_mw 42.0
set partition_mw [expr {24.0 * $supply + 6.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crayfish_channel"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
  }
}

# The PHY's current goes on its instance. PSM shares it among the 5 um pieces of its M8 supply
# straps, which it holds at one voltage, as sign-off does.
set_pdnsim_inst_power -inst u_phy -power [expr {$phy_mw * 1e-3}]

set report [open $::env(STAGE_OUTPUT) w]
puts $report "macro power: PHY $phy_mw mW, each partition [format %.1f $partition_mw] mW"
puts $report "bump points: [llength $bump_sources]"
foreach net_name $::env(TOP_IR_NETS) {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set voltages [file rootname $::env(STAGE_OUTPUT)]_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages

  # worst node at the PHY's pins and elsewhere
  set worst_phy 0.0
  set worst_other 0.0
  set where ""
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$instance eq "u_phy"} {
      set worst_phy [expr {max($worst_phy, $drop)}]
    } elseif {$drop > $worst_other} {
      set worst_other $drop
      set where "$instance ($x, $y)"
    }
  }
  close $file
  puts $report [format "%s: PHY pins %.2f mV (%.2f%%), elsewhere %.2f mV (%.2f%%) at %s" $net_name \
    [expr {$worst_phy * 1e3}] [expr {100 * $worst_phy / $supply}] \
    [expr {$worst_other * 1e3}] [expr {100 * $worst_other / $supply}] $where]
  flush $report
}
close $report
puts [exec cat $::env(STAGE_OUTPUT)]
