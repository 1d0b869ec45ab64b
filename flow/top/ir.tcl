# crayfish_sb static drop estimate, fed at the bumps, typical corner
read_db $::env(STAGE_INPUT)
set corner TT
source flow/top/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.70

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

create_clock -name core_clk -period 943 [get_ports clk]
set_power_activity -input -activity 0.2

# Macro currents at 0.70 V
# The PHY draws 60 mA. A partition draws 24 mA for its SRAMs and about 8.6 mA of logic: its
# synthesized netlist reads 1.9 mW at 20% input activity, and we allow three times that for the
# clock tree, wires and repair buffers.
set phy_mw 42.0
set partition_mw [expr {24.0 * $supply + 6.0}]
# PSM feeds a macro's whole current into one node at the centre of its supply pins, which is not
# how the PHY draws it. In this session only, the PHY's current goes instead to 126 small loads
# spread over its M8 pin straps, one every 10 um along each VDD and VSS pair.
set phy [$block findInst u_phy]
set phy_x [expr {[[$phy getBBox] xMin] / double($dbu)}]
set phy_y [expr {[[$phy getBBox] yMin] / double($dbu)}]
set load_lef [file dirname $::env(STAGE_OUTPUT)]/phy_load.lef
set lef [open $load_lef w]
puts $lef "VERSION 5.8 ;\nMACRO phy_load\n  CLASS BLOCK ;\n  SIZE 1 BY 5.5 ;"
puts $lef "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER M8 ;\n        RECT 0 0 1 0.5 ;\n    END\n  END VDD"
puts $lef "  PIN VSS\n    DIRECTION INOUT ;\n    USE GROUND ;\n    PORT\n      LAYER M8 ;\n        RECT 0 5 1 5.5 ;\n    END\n  END VSS"
puts $lef "END phy_load\nEND LIBRARY"
close $lef
read_lef $load_lef
set load_master [[ord::get_db] findMaster phy_load]
set loads {}
for {set row 0} {$row < 7} {incr row} {
  for {set column 0} {$column < 18} {incr column} {
    set load [odb::dbInst_create $block $load_master phy_load_${row}_$column]
    $load setLocation [expr {round(($phy_x + 4.5 + 10 * $column) * $dbu)}] [expr {round(($phy_y + 2.25 + 10 * $row) * $dbu)}]
    $load setPlacementStatus FIRM
    [$load findITerm VDD] connect [$block findNet VDD]
    [$load findITerm VSS] connect [$block findNet VSS]
    lappend loads $load
  }
}
set_pdnsim_inst_power -inst u_phy -power 0.0
foreach load $loads {
  set_pdnsim_inst_power -inst [$load getName] -power [expr {$phy_mw * 1e-3 / [llength $loads]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crayfish_channel"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
  }
}

set report [open $::env(STAGE_OUTPUT) w]
puts $report "macro power: PHY $phy_mw mW, each partition [format %.1f $partition_mw] mW"
foreach net_name $::env(TOP_IR_NETS) {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set voltages [file rootname $::env(STAGE_OUTPUT)]_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages

  # worst node overall, and at the PHY's pins
  set worst 0.0
  set worst_phy 0.0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    if {[string match phy_load_* $instance]} {
      set worst_phy [expr {max($worst_phy, $drop)}]
    }
  }
  close $file
  puts $report [format "%s: worst drop %.2f mV (%.2f%%), at the PHY pins %.2f mV (%.2f%%)" $net_name \
    [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] [expr {$worst_phy * 1e3}] [expr {100 * $worst_phy / $supply}]]
}
close $report
puts [exec cat $::env(STAGE_OUTPUT)]
