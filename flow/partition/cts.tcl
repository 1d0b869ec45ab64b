source flow/partition/corners.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl

# The platform's clock wire is 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# Clock cells are SLVT. Data repair after the tree may take SLVT too, within the 25% share.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# SRAMs off the tree
# The tree builder would put the six SRAMs on a macro tree of their own, clocked apart from the
# registers, so their clock pins wait off the net and join the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      error "[$inst getName] is clocked from [[$pin getNet] getName], not from clk"
    }
    lappend srams $inst
    $pin disconnect
  }
}

# registers on the ungated clock, whose leaf nets the SRAMs join
set free_registers {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend free_registers $inst
  }
}

# tree from the north-edge pin
set_routing_layers -signal M2-M6 -clock M4-M6
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets

# SRAMs onto the register tree
# Each SRAM gets a twin of the nearest leaf buffer of the ungated register tree, fed two levels
# above the leaf buffers' own net. The wire out to the SRAM takes about one level's delay, so
# the SRAMs are clocked about 15 ps ahead of the registers. That spares most of the hold
# buffers that their 50 ps hold time asks for on every input, and gives the reads the time.
set leaf_buffers {}
foreach register $free_registers {
  set driver [[[$register findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $leaf_buffers [$driver getInst]] < 0} {
    lappend leaf_buffers [$driver getInst]
  }
}
set core_centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set offset [expr {3 * [$block getDbUnitsPerMicron]}]
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach buffer $leaf_buffers {
    set place [$buffer getBBox]
    set distance [expr {abs(([$place xMin] + [$place xMax]) / 2 - $x) + abs(([$place yMin] + [$place yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  set leaf_input [[$nearest findITerm A] getNet]
  set feed $leaf_input
  foreach level {1 2} {
    set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
  }

  set name [string map {/ _ \\ "" [ "" ] "" . _} [$sram getName]]_clock
  set twin [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  $twin setLocation [expr {$x < $core_centre ? $x + $offset : $x - $offset}] $y
  $twin setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $net
  $pin connect $net
  puts "[$sram getName] clocked from [$feed getName] by a twin of [$nearest getName]"
}

# propagated clock and port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

puts "tree before repair"
report_clock_latency -clocks core_clk -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair at both corners
# Hold gets a margin because flat timing reads hold inside a block 4 to 6 ps worse than the
# block alone. Shift paths through SI are repaired here too, since the flow leaves scan_en free.
repair_design
repair_timing -setup -setup_margin 0
# The SRAM inputs need 50 ps of hold, several buffers each, so the kit's delay cells are
# freed for this step.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 40
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "tree after repair"
report_clock_latency -clocks core_clk -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "$corner corner, $delay delay"
    report_checks -scenes $corner -path_delay $delay -format slack_only -digits 1
  }
}

write_db $::env(STAGE_OUTPUT)
