# crayfish_sb clock: trunk to the partitions, branch to the hub and the PHY, register trees, repair
read_db $::env(STAGE_INPUT)
source flow/top/corners.tcl
source flow/top/hub_group.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire is 51 ohm/um, while the trunk and the trees run on M4 to M7 at
# about 19. Routed with its own spacing, a trunk wire extracted at 0.093 fF/um against the
# layer's 0.172, and the whole row of partitions came out 15 to 40 ps earlier than this stage
# had balanced it (record "Top clock tree on the frozen outline").
set_wire_rc -clock -resistance 1.93005E-02 -capacitance 0.093
set_routing_layers -signal M2-M7 -clock M4-M7

set ::MODE flow
source flow/top/crayfish_sb.sdc
# Scan flops stay SDFHx1 but may change threshold voltage.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFHx2* SDFHx3* SDFHx4* SDFL* ICG* DFFHQx4*}
set_max_transition 320 [current_design]

# partition clock latency
# The partition Liberty gives the earliest and latest insertion inside it as the min_ and
# max_clock_tree_path arcs of clk, and a view written with the tree propagated carries them in
# its arcs too. We balance the middle of that spread against the hub, so that the skew across
# the boundary splits evenly. The budget inside a partition is 250 ps, and a larger figure means
# a view without a tree, whose arcs assume an ideal clock at the pin. PARTITION_CLOCK_LATENCY
# then stands in (0 for such a view).
set budget 250
set liberty [open $::env(PARTITION_LIB_SS)]
set text [read $liberty]
close $liberty
foreach kind {min max} {
  set start [string first {pin("clk")} $text]
  set start [string first ${kind}_clock_tree_path $text $start]
  if {$start < 0 || ![regexp -start $start {cell_rise[^\{]*\{\s*values\("([0-9.]+)"\)} $text -> tree($kind)]} {
    error "no ${kind}_clock_tree_path on clk in $::env(PARTITION_LIB_SS)"
  }
}
if {$::env(PARTITION_CLOCK_LATENCY) ne ""} {
  set partition_latency $::env(PARTITION_CLOCK_LATENCY)
  set partition_spread [list $partition_latency $partition_latency]
  puts "cts: partition clock latency $partition_latency ps as set, the Liberty gives $tree(min) to $tree(max) ps"
} elseif {$tree(max) > $budget} {
  error "partition Liberty gives $tree(max) ps of clock latency against a $budget ps budget"
} else {
  # The views' arcs leave out the late derate that the top's own cells get.
  set derate 1.05
  set partition_latency [expr {$derate * ($tree(min) + $tree(max)) / 2}]
  set partition_spread [list [expr {$derate * $tree(min)}] [expr {$derate * $tree(max)}]]
  puts "cts: partition clock latency $tree(min) to $tree(max) ps from the Liberty, balanced at $partition_latency"
}

# macro clock pins
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set phy_iterm ""
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq "crayfish_channel"} {
    lappend partition_pins [list [expr {[[$iterm getBBox] xCenter] / double($dbu)}] $iterm]
  } elseif {$master eq "d2d_phy"} {
    set phy_iterm $iterm
  }
}
set partition_pins [lsort -real -index 0 $partition_pins]
if {[llength $partition_pins] != 8 || $phy_iterm eq ""} {
  error "clk net: [llength $partition_pins] partition pins and PHY pin '$phy_iterm'"
}

# register tree
# The tree builder would put the partitions and the PHY on a macro tree of their own, clocked
# apart from the registers, so their pins wait off the net. Built from the port, the tree
# balances the clock gates' branches with the free registers.
foreach partition $partition_pins {
  [lindex $partition 1] disconnect
}
$phy_iterm disconnect
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set tree_roots [get_pins -of_objects [get_nets clk] -filter "direction == input"]
foreach partition $partition_pins {
  [lindex $partition 1] connect $clock_net
}
puts "cts: register tree from [llength $tree_roots] root pins"

# registers on branch nets
# The tree builder left u_link_restart/_854_ on a third-level net of 189 um with six buffers, and
# its clock pin saw 92 ps of slew at the typical corner, against 60. With TOP_SINKS_ON_LEAVES at 1
# such a register moves to the output of the nearest buffer on that net.
if {[info exists ::env(TOP_SINKS_ON_LEAVES)] && $::env(TOP_SINKS_ON_LEAVES) eq "1"} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $buffers] < 2} continue
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set best ""
      foreach buffer $buffers {
        set other [$buffer getBBox]
        set distance [expr {abs([$other xMin] + [$other xMax] - [$box xMin] - [$box xMax])
          + abs([$other yMin] + [$other yMax] - [$box yMin] - [$box yMax])}]
        if {$best eq "" || $distance < $nearest} {
          set best $buffer
          set nearest $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      puts "cts: [[$iterm getInst] getName] moved from [$net getName] to the output of [$best getName]"
      incr moved
    }
  }
  puts "cts: $moved registers moved off branch nets"
}

# scan chains by clock leaf
# Stitched by location, a third of the hub's QN-to-SI hops crossed from one leaf of the tree to
# another, and hold repair put 4,150 buffers on them.
source flow/scan_leaves.tcl
order_scan_chains_by_leaf $block $::env(SCAN_FIRST_PORT) $::env(SCAN_CHAINS)

# port strip group
# The port strip is a region of its own, so the legalizer moves a buffer that is left out of its
# group to the nearest free row outside it. With TOP_TRUNK_IN_STRIP at 0 the trunk landed in the
# channels beside the partitions, one channel east of its pin each, and every odd partition's
# leaf hung a channel away from its pair buffer, 20 to 38 ps late at the fast corner. A buffer
# placed in the strip joins the strip's group when TOP_TRUNK_IN_STRIP is 1.
set strip_group [$block findGroup port_buffers]
set trunk_in_strip [expr {[info exists ::env(TOP_TRUNK_IN_STRIP)] && $::env(TOP_TRUNK_IN_STRIP) eq "1"}]
if {$trunk_in_strip && $strip_group eq "NULL"} {
  error "cts: no port_buffers group for the trunk"
}
set strip_floor 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crayfish_channel"} {
    set strip_floor [expr {max($strip_floor, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set strip_buffers 0

# Each buffer takes the given loads from the net and drives them from the given place. The
# tool appends a number to the buffer's name.
suppress_message RSZ 69
proc clock_buffer {name cell net loads x y} {
  global last_buffer trunk_in_strip strip_group strip_floor strip_buffers
  set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set last_buffer [get_full_name $inst]
  if {$trunk_in_strip && $y > $strip_floor} {
    $strip_group addInst [sta::sta_to_db_inst $inst]
    incr strip_buffers
  }
  return [get_full_name [get_nets -of_objects [get_pins $last_buffer/Y]]]
}
proc centre_x {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex $pin 0]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc pin_list {pins} {
  set list {}
  foreach pin $pins {
    set iterm [lindex $pin 1]
    lappend list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $list
}

# trunk
# The root sits in the port strip under the clk pin. Each half of the row of partitions gets a
# repeater, a branch point at its centre, one per pair and one beside each clock pin, so every
# partition is five buffers and about 380 um from the root.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[$port_box xCenter] / double($dbu)}]
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crayfish_channel"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set strip_y [expr {($partition_top + [[$block getDieArea] yMax]) / 2.0 / $dbu}]
set trunk_cell BUFx12f_ASAP7_75t_SL
set root_net [clock_buffer clock_root $trunk_cell clk [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
  $root_x $strip_y]
set root_buffer $last_buffer

foreach half {west east} pins [list [lrange $partition_pins 0 3] [lrange $partition_pins 4 7]] {
  set branch_x [centre_x $pins]
  set net [clock_buffer clock_${half}_repeater $trunk_cell $root_net [pin_list $pins] \
    [expr {($root_x + $branch_x) / 2}] $strip_y]
  set repeater($half) $last_buffer
  set net [clock_buffer clock_${half} $trunk_cell $net [pin_list $pins] $branch_x $strip_y]
  foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set pair_net [clock_buffer clock_${half}_pair $trunk_cell $net [pin_list $pair] [centre_x $pair] $strip_y]
    foreach partition $pair {
      set pin [pin_list [list $partition]]
      set index [string index [lindex [split [get_full_name $pin] /] 0] end]
      clock_buffer clock_u_channel_$index $trunk_cell $pair_net $pin [lindex $partition 0] $strip_y
      set leaf_buffer($index) $last_buffer
    }
  }
}

# branch to the hub
# It runs south down the channel between partitions 3 and 4 to the root of the register tree.
# Its last buffer drives that root and the PHY pin, so the PHY and the rx_beat and tx_beat
# registers branch from one buffer.
set tree_box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $tree_roots 0]]] getBBox]
set hub_x [expr {([$tree_box xMin] + [$tree_box xMax]) / 2.0 / $dbu}]
set hub_y [expr {[$tree_box yMax] / double($dbu) + 2.0}]
set branch_loads {}
foreach pin [get_pins -of_objects [get_nets $root_net] -filter "direction == input"] {
  if {![string match clock_*_repeater*/A [get_full_name $pin]]} {
    lappend branch_loads $pin
  }
}
set step [expr {($strip_y - $hub_y) / 3}]
set net [clock_buffer clock_south_repeater $trunk_cell $root_net $branch_loads $root_x [expr {$strip_y - $step}]]
set net [clock_buffer clock_south_repeater $trunk_cell $net $branch_loads $root_x [expr {$strip_y - 2 * $step}]]
set net [clock_buffer clock_hub $trunk_cell $net $branch_loads $hub_x $hub_y]
set hub_buffer $last_buffer
$phy_iterm connect [$block findNet $net]
set phy_net $net

set ::clock_tree_built 1
source flow/top/crayfish_sb.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1

# arrivals at the slow corner
set registers {hub {} rx {} tx {}}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {[string match u_rx_beat/* [$inst getName]]} {
    dict lappend registers rx $pin
  } elseif {[string match u_tx_beat/* [$inst getName]]} {
    dict lappend registers tx $pin
  } else {
    dict lappend registers hub $pin
  }
}
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc group_arrival {group} {
  global registers
  return [mean_arrival [dict get $registers $group]]
}
proc partition_arrival {index} {
  global partition_latency
  return [expr {[arrival [get_pins u_channel_$index/clk]] + $partition_latency}]
}
# A partition's balance point is the middle of its registers' spread.
proc partition_point {index} {
  return [partition_arrival $index]
}
proc latest_partition {} {
  return [tcl::mathfunc::max {*}[lmap index {0 1 2 3 4 5 6 7} {partition_point $index}]]
}
proc earliest_partition {} {
  return [tcl::mathfunc::min {*}[lmap index {0 1 2 3 4 5 6 7} {partition_point $index}]]
}

# Delay buffers go in front of the given loads, one at a time, until the measured arrival
# reaches the target. Each is placed beside the first load, or beside the given cell.
set delay_count 0
proc delay_loads {net loads measure target {beside ""}} {
  global delay_count
  set before [uplevel #0 $measure]
  set now $before
  set step 0
  if {$beside eq ""} {
    set beside [get_cells -of_objects [lindex $loads 0]]
  }
  set box [[sta::sta_to_db_inst $beside] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  while {$now + $step / 2 < $target && [incr added] <= 20} {
    set name clock_delay[incr delay_count]
    set net [clock_buffer $name BUFx4_ASAP7_75t_SL $net $loads \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]]
    estimate_parasitics -placement
    set last $now
    set now [uplevel #0 $measure]
    set step [expr {$now - $last}]
  }
  puts [format "cts: %s from %.1f to %.1f ps, target %.1f" [get_full_name [lindex $loads 0]] $before $now $target]
  return $net
}

proc report_balance {title} {
  global registers partition_latency partition_spread
  puts "cts: $title (slow corner, ps)"
  puts [format "  %-24s %8s %8s %8s" group mean early late]
  set all {}
  foreach group {hub rx tx} {
    set values [lmap pin [dict get $registers $group] {arrival $pin}]
    lappend all {*}$values
    puts [format "  %-24s %8.1f %8.1f %8.1f" "$group registers" [group_arrival $group] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  foreach index {0 1 2 3 4 5 6 7} {
    set pin [arrival [get_pins u_channel_$index/clk]]
    lassign $partition_spread early late
    lappend all [expr {$pin + $early}] [expr {$pin + $late}]
    puts [format "  %-24s %8.1f %8.1f %8.1f" "partition $index registers" [partition_arrival $index] \
      [expr {$pin + $early}] [expr {$pin + $late}]]
  }
  set sampling [expr {[arrival [get_pins u_phy/clk]] + 150}]
  lappend all $sampling
  puts [format "  %-24s %8.1f" "PHY pin" [arrival [get_pins u_phy/clk]]]
  puts [format "  %-24s %8.1f" "PHY sampling" $sampling]
  puts [format "  insertion %.1f ps at most, skew %.1f ps, rx_beat %+.1f, tx_beat %+.1f, PHY pin %+.1f against the hub" \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [expr {[group_arrival rx] - [group_arrival hub]}] [expr {[group_arrival tx] - [group_arrival hub]}] \
    [expr {[arrival [get_pins u_phy/clk]] - [group_arrival hub]}]]
}
report_balance "arrivals before balance"

# Balance
# The partitions' registers and the hub's share one mean arrival, and the PHY pin leads them by
# the 150 ps of its internal clock. The side that arrives early gets delay: the partitions at
# the root of their row and then each at its own leaf, the PHY at its pin. The hub's branch gets
# at most two delay buffers, because every hub register would sit behind them. A buffer there
# moves the hub by about 22 ps, so the next one goes in only while it brings the hub nearer the
# partitions: with the link-budget partition the second one overshot them by 12 ps, the trunk
# was then delayed by 44 ps to follow, and the tree ended 51 ps apart (skew 100.4 ps).
set tolerance 10.0
set hub_delay_limit 2
if {[latest_partition] > [group_arrival hub] + $tolerance} {
  set hub_input [get_pins $hub_buffer/A]
  set before [group_arrival hub]
  set net [get_full_name [get_nets -of_objects $hub_input]]
  set step 0.0
  for {set added 0} {$added < $hub_delay_limit && [group_arrival hub] + $step / 2 < [latest_partition]} {incr added} {
    set last [group_arrival hub]
    set net [clock_buffer clock_delay[incr delay_count] BUFx4_ASAP7_75t_SL $net $hub_input \
      $hub_x [expr {$hub_y + 2.0}]]
    estimate_parasitics -placement
    set step [expr {[group_arrival hub] - $last}]
  }
  puts [format "cts: hub branch from %.1f to %.1f ps with %d delay buffers, latest partition %.1f" \
    $before [group_arrival hub] $added [latest_partition]]
}
set target [tcl::mathfunc::max [group_arrival hub] [latest_partition]]
if {[earliest_partition] < $target - $tolerance} {
  delay_loads $root_net [get_pins [list $repeater(west)/A $repeater(east)/A]] earliest_partition $target \
    [get_cells $root_buffer]
}
foreach index {0 1 2 3 4 5 6 7} {
  set pin [get_pins $leaf_buffer($index)/A]
  if {[partition_point $index] < $target - $tolerance} {
    delay_loads [get_full_name [get_nets -of_objects $pin]] $pin "partition_point $index" $target
  }
}
set target [group_arrival hub]
if {[arrival [get_pins u_phy/clk]] < $target - 150 - $tolerance} {
  delay_loads $phy_net [get_pins u_phy/clk] {arrival [get_pins u_phy/clk]} [expr {$target - 150}]
}
puts "cts: $delay_count delay buffers, $strip_buffers clock buffers in the port strip's group"
report_balance "arrivals after balance"

# Port budgets follow the registers' mean arrival, so the constraints are read again.
source flow/top/crayfish_sb.sdc

# Mesh input hold
# The mesh inputs count hold from the registers' mean arrival with a minimum input delay of 0,
# while a partition holds them up to 85 ps past its clock pin at the fast corner. A port short
# of the margin gets a delay cell behind its port buffer, in the strip, a round at a time, so
# that no hold buffer lands in the channels between the partitions. A port without setup slack
# for another cell is left to the repair below.
set mesh_margin $::env(TOP_MESH_HOLD_MARGIN)
set mesh_cells 0
foreach bterm [$block getBTerms] {
  if {![string match mesh_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] eq "port_buffers" && [$iterm isInputSignal]} {
      set mesh_port([$bterm getName]) [[$inst getFirstOutput] getNet]
    }
  }
}
puts "cts: [array size mesh_port] mesh input ports with a port buffer"
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set short 0
  foreach port [array names mesh_port] {
    set net $mesh_port($port)
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set hold [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
    set setup [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
    if {$hold >= $mesh_margin} continue
    incr short
    if {$setup < 80} continue
    set cell [expr {$mesh_margin - $hold > 20 ? "HB4xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set inst [insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $loads \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name mesh_hold -net_name mesh_hold]
    set db_inst [sta::sta_to_db_inst $inst]
    $strip_group addInst $db_inst
    set mesh_port($port) [[$db_inst getFirstOutput] getNet]
    incr mesh_cells
  }
  puts "cts: mesh hold round $round, $short ports short of $mesh_margin ps, $mesh_cells delay cells in all"
  if {$short == 0} break
}

hub_adopt
detailed_placement -max_displacement {2000 400}

# The legalization after repair moved leaf and trunk buffers by up to tens of um in the first
# run, which shifted tx_beat from +32 to +45 ps and half the partitions by 23 ps. The clock
# cells are fixed where they are now.
set fixed 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  set clock_net [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  if {$clock_net || [regexp {(^|/)(clock_|clkbuf_|delaybuf_)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "cts: $fixed clock cells fixed in place"
estimate_parasitics -placement
puts "cts: tree before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair at both corners
# Hold keeps a few ps of margin, because flat timing reads hold a few ps worse than the views.
# The flow mode leaves scan_en free, so the shift paths through SI are repaired too.
# The kit's delay cells, barred from the rest of the flow, serve hold alone: with plain
# BUFx2 the first tree run took 11,945 hold buffers.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# Functional paths get the full hold margin and the scan hops a smaller one, since a hop now
# stays on one leaf and its short wire moves little after routing. With the full margin on
# every path, 8,135 of the queues' 8,360 hops took a delay cell.
# The kit's scan flops check SI whatever SE holds, so the hops are set apart by a false path
# for the first round.
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_inputs [get_pins [$inst getName]/SI]
  }
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(TOP_SCAN_HOLD_MARGIN)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 0 -repair_tns 100
hub_adopt
detailed_placement -max_displacement {2000 400}

# Legalizing the hold buffers cost setup (-163 to -251 ps in the first run), so setup is
# repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
hub_adopt
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect
write_db $::env(STAGE_OUTPUT)

# reports
estimate_parasitics -placement
report_balance "arrivals after repair"
set rpt [file rootname $::env(STAGE_OUTPUT)].timing.rpt
set report [open $rpt w]
puts $report "slow and fast corners, placement parasitics"
close $report
report_worst_slack -max -digits 1 >> $rpt
report_worst_slack -min -digits 1 >> $rpt
report_tns -digits 1 >> $rpt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 5 -digits 1 >> $rpt
}
report_check_types -max_slew -max_capacitance -max_fanout >> $rpt
report_checks -path_delay max -digits 1 >> $rpt
report_checks -path_delay min -digits 1 >> $rpt
report_checks -path_delay max -through [get_pins u_phy/rx_beat*] -digits 1 >> $rpt
report_checks -path_delay min -through [get_pins u_phy/rx_beat*] -digits 1 >> $rpt
report_checks -path_delay min -to [get_pins u_phy/tx_beat*] -digits 1 >> $rpt
report_clock_skew -setup -digits 1 >> $rpt
report_design_area >> $rpt
