# Partition clock pins and mesh-input hold of a top tree database, on placement or global routes
# Environment: PROBE_DEF (the tree stage's DEF, as flow/top/route_def.tcl writes it), PROBE_WIRES
# (placement or global), TOP_THREADS and the PARTITION_* views that the top's flow uses.
source flow/top/corners.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef views/d2d_phy.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(PROBE_DEF)
set block [ord::get_db_block]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::MODE flow
set ::clock_tree_built 1
source flow/top/crayfish_sb.sdc

# wires
# The global route takes the route stage's layers, adjustment and rounds, with its
# non-default rules off.
if {$::env(PROBE_WIRES) eq "global"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.10
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -congestion_iterations 5 -allow_congestion -verbose
  estimate_parasitics -global_routing
} elseif {$::env(PROBE_WIRES) eq "placement"} {
  estimate_parasitics -placement
} else {
  error "partition_clock_probe: PROBE_WIRES is '$::env(PROBE_WIRES)', not placement or global"
}

# each partition
set partitions 0
foreach index {0 1 2 3 4 5 6 7} {
  set pin [get_pins -quiet u_channel_$index/clk]
  if {![llength $pin]} {
    error "partition_clock_probe: no u_channel_$index/clk"
  }
  incr partitions
  set worst [find_timing_paths -path_delay min -to [get_cells u_channel_$index] -corner fast -group_path_count 1]
  if {![llength $worst]} {
    error "partition_clock_probe: no hold path into u_channel_$index"
  }
  # A later search frees these paths, so the slack is read now.
  set slack [get_property [lindex $worst 0] slack]
  set misses [find_timing_paths -path_delay min -to [get_cells u_channel_$index] -corner fast \
    -group_path_count 100000 -slack_max 0]
  puts [format "probe: u_channel_%d clock pin %.1f ps slow, %.1f ps fast; mesh-input hold at fast %.1f ps, %d endpoints under 0" \
    $index [get_property $pin arrival_max_rise] [lindex [get_property $pin arrival_min_rise] 0] \
    $slack [llength $misses]]
}
puts "probe: $partitions partitions on $::env(PROBE_WIRES) wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
