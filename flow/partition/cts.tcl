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

# Free registers' branch
# The tree builder balances the ungated registers against the clock gates' branches with a chain
# of delay buffers (delaybuf_*) above the free registers' subtree. On the frozen outline's tree
# that chain overshot: the 125 free registers were clocked at 266 ps (slow corner, extracted,
# sign-off's derate) against 200 to 255 ps for the gated ones, which set the partition's latest
# clock arrival 3.4 ps over its 250 ps budget. Each subtree root below the chain is moved to the
# chain net that puts its registers' mean arrival nearest the other registers' mean.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no clocked register among [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# the buffer just below the chain, for each free register
set free_roots [dict create]
foreach register $free_registers {
  set inst $register
  set pin CLK
  while 1 {
    set net [[$inst findITerm $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match delaybuf_* [[$driver getInst] getName]]} {
      dict set free_roots [$inst getName] [$register getName] 1
      break
    }
    set inst [$driver getInst]
    set pin A
  }
}
dict for {root registers} $free_roots {
  set root_inst [$block findInst $root]
  set chain {}
  set net [[$root_inst findITerm A] getNet]
  while 1 {
    lappend chain $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set register_pins {}
  set others {}
  foreach pin [register_clock_pins] {
    if {[dict exists $registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
      lappend register_pins $pin
    } else {
      lappend others $pin
    }
  }
  set best ""
  foreach net $chain {
    [$root_inst findITerm A] connect $net
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $register_pins] - [mean_arrival $others]}]
    puts [format "cts: %s on %s: %d free registers at %+.1f ps from the others' mean" \
      $root [$net getName] [llength $register_pins] $gap]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $net $gap]
    }
  }
  [$root_inst findITerm A] connect [lindex $best 0]
  estimate_parasitics -placement
  puts [format "cts: %s fed from %s, free registers %+.1f ps from the others' mean" $root \
    [[lindex $best 0] getName] [lindex $best 1]]
}

# SRAMs onto the register tree
# Each SRAM gets a twin of the nearest leaf buffer of the ungated register tree, placed at its
# clock pin. The twin's feed is chosen up that leaf's branch, below, so that the SRAM is clocked
# about 15 ps ahead of the registers. That spares most of the hold buffers that their 50 ps hold
# time asks for on every input, and gives the reads the time.
set leaf_buffers {}
foreach register $free_registers {
  set driver [[[$register findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $leaf_buffers [$driver getInst]] < 0} {
    lappend leaf_buffers [$driver getInst]
  }
}
set core_centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set offset [expr {3 * [$block getDbUnitsPerMicron]}]
set twins {}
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
  # tree nets from the leaf buffer's input up to the root buffer's, nearest first
  set branch {}
  set feed [[$nearest findITerm A] getNet]
  while {[$feed getFirstOutput] ne "NULL"} {
    lappend branch $feed
    set input [[[$feed getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set feed [$input getNet]
  }

  set name [string map {/ _ \\ "" [ "" ] "" . _} [$sram getName]]_clock
  set twin [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
  $twin setLocation [expr {$x < $core_centre ? $x + $offset : $x - $offset}] $y
  $twin setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$twin findITerm A] connect [lindex $branch 0]
  [$twin findITerm Y] connect $net
  $pin connect $net
  lappend twins [list $sram $twin $branch $name]
  puts "[$sram getName] clocked by a twin of [$nearest getName]"
}

# propagated clock and port budgets against the tree's mean arrival
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
set register_mean [mean_arrival [register_clock_pins]]
puts [format "cts: registers' mean clock arrival %.1f ps" $register_mean]

# SRAM twins' feeds
# A fixed two levels up the branch clocked the SRAMs 14 ps ahead of the registers on the first
# outline's tree, and 14 ps behind them on the frozen outline's, whose branches are one level
# shorter above the leaves, which cost about 1,100 hold buffers on the SRAMs' write data. So the
# levels are tried from the leaf up, and the twin stays on the first that meets hold on the
# SRAM's inputs with the repair's margin. It stops one level short where the inputs' setup
# would fall below -25 ps, which the setup repair below recovers by threshold-voltage swaps.
# It also stops one level short of where the SRAM would be clocked more than SRAM_CLOCK_LEAD
# before the registers' mean arrival. Without that bound the staging memories went up to six
# levels and were clocked up to 108 ps before the earliest register (extracted, slow corner),
# a spread inside the partition above the specification's 100 ps of skew across both levels.
set setup_floor -25.0
set earliest [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
foreach twin $twins {
  lassign $twin sram buffer branch clock_net
  set sram_clock [get_pins -of_objects [get_nets $clock_net] -filter "direction == input"]
  set inputs [get_pins -of_objects [get_cells -of_objects $sram_clock] -filter "direction == input"]
  set best 0
  for {set level 0} {$level < [llength $branch]} {incr level} {
    [$buffer findITerm A] connect [lindex $branch $level]
    estimate_parasitics -placement
    set setup 1e9
    set hold 1e9
    foreach pin $inputs {
      if {[get_name $pin] ne [get_name $sram_clock] && [get_property $pin slack_max] ne ""} {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
    }
    if {$level > 0 && ($setup < $setup_floor || [get_property $sram_clock arrival_max_rise] < $earliest)} {
      break
    }
    set best $level
    if {$hold >= $::env(CTS_HOLD_MARGIN)} {
      break
    }
  }
  [$buffer findITerm A] connect [lindex $branch $best]
  estimate_parasitics -placement
  puts [format "%s clocked from %s, %d levels above the leaf, at %.1f ps" [$sram getName] \
    [[lindex $branch $best] getName] $best [get_property $sram_clock arrival_max_rise]]
}

# chain buffers that no longer drive anything
set removed 1
set dangling 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr dangling
    }
  }
}
puts "cts: $dangling chain buffers without a load removed"

# scan chains by clock leaf
# With the SRAMs clocked near the registers, 936 of the 3,017 hold cells after global routing
# fed scan inputs, most of them on hops between leaves of the tree.
source flow/scan_leaves.tcl
order_scan_chains_by_leaf $block $::env(SCAN_FIRST_PORT) $::env(SCAN_CHAINS)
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
