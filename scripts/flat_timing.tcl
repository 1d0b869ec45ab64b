# Flat timing of crayfish_sb with the eight partitions read as netlists, one corner and one mode a session
# Run by scripts/flat_timing.py, which sets the FLAT_* variables and judges the facts written here.
set out $::env(FLAT_OUT)
set corner $::env(FLAT_CORNER)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
catch {suppress_msg 1212}

proc need {path} {
  if {![file readable $path]} {
    error "flat_timing: $path is missing"
  }
  return $path
}

# Clock gates
# The kit's ICG gives its falling clock arc the condition "(ENA) + (!ENA * SE)". With SE held at 1
# in shift, OpenSTA passes no clock through a gate with that condition, and 38,232 of the block's
# 39,771 clock pins went untimed. Sign-off reads that arc without its condition, and this session
# reads copies of the SEQ views without it too. The function of the gate is unchanged.
set gate_copies {}
proc ungated_view {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set gates [regexp -all {cell \(ICG} $text]
  set edits [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$edits != $gates} {
    error "flat_timing: $edits clock gate arcs changed in $path, $gates gates"
  }
  set copy $::out/[file tail $path]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend ::gate_copies $copy
  return $copy
}

# kit, SRAM and PHY views at the one corner
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_*.lib*]]
    if {![llength $found]} {
      error "flat_timing: no $group $vt Liberty at $corner"
    }
    set view [lindex $found 0]
    if {$group eq "SEQ"} {
      set view [ungated_view $view]
    }
    read_liberty $view
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_liberty [need $nldm/$macro.lib]
}
read_liberty [need views/d2d_phy_[string tolower $corner].lib]

# both levels, linked at the top
read_verilog [need $::env(FLAT_PARTITION_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
if {![link_design crayfish_sb]} {
  error "flat_timing: crayfish_sb does not link"
}
set partitions [get_cells -quiet -filter "ref_name == crayfish_channel" *]
if {[llength $partitions] != 8} {
  error "flat_timing: [llength $partitions] partition instances, 8 expected"
}
if {[llength [get_cells -quiet u_phy]] != 1} {
  error "flat_timing: no u_phy instance"
}

# Parasitics
# scripts/flat_stitch.py has joined each copy's port nets to the top's nets, so a net that crosses
# a partition edge is one whole D_NET of the top's file. The rest of the partition goes on each
# copy, then the top's file. Both files use '/' as divider, since OpenSTA joins a -path to a name
# only with '/'.
set parasitics [expr {$::env(FLAT_PARASITICS) ne "none"}]
if {$parasitics} {
  set partition_spef [need $::env(FLAT_PARTITION_SPEF)]
  set top_spef [need $::env(FLAT_TOP_SPEF)]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }
  read_spef $top_spef
}

# constraints of the top, read as sign-off reads them
set ::MODE $::env(FLAT_MODE)
set ::SIGNOFF_MODE $::env(FLAT_MODE)
# A placed database has no tree yet, so its clocks can be left ideal on request.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
source [need flow/top/crayfish_sb.sdc]
if {$::env(FLAT_MODE) eq "func"} {
  source [need flow/top/scan_ports_func.sdc]
}

# Clock gates in shift
# The skid's spare gate has its enable held at 0 in shift, because spare_load needs mesh_in_ready
# and scan_en forces that low. OpenSTA then takes GCLK as constant 0 whatever SE is, although the
# gate passes the clock with SE at 1, so the registers behind it get no clock and their SI paths
# go untimed. With open gates, ENA is set to 1 on every gate whose SE is 1, which gives the same
# gate output. A gate whose SE is not held at 1 keeps its enable and may stay shut.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
set gate_facts {}
foreach gate $gates {
  set name [get_full_name $gate]
  lappend gate_facts [list $name [sta::pin_sim_logic_value [get_pins $name/SE]] [sta::pin_sim_logic_value [get_pins $name/ENA]]]
}

# open gates
set enables {}
if {[info exists ::env(FLAT_OPEN_GATES)] && $::env(FLAT_OPEN_GATES)} {
  foreach gate_fact $gate_facts {
    lassign $gate_fact name test_enable
    if {$test_enable eq "1"} {
      lappend enables [get_pins $name/ENA]
    }
  }
}
if {[llength $enables]} {
  set_case_analysis 1 $enables
}
set opened [llength $enables]

if {$propagated} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
write_sdc -no_timestamp $out/constraints.sdc

set facts [open $out/facts.tsv w]
proc fact {args} {
  puts $::facts [join $args \t]
}
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
fact figure instances [llength [get_cells -hierarchical *]]
fact figure corner $corner
fact figure mode $::env(FLAT_MODE)
fact figure clocks $::env(FLAT_CLOCKS)
fact figure scan_en [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports scan_en]]]
fact figure clock_gates [llength $gates]
fact figure clock_gates_opened $opened
foreach gate_fact $gate_facts {
  fact clock_gate {*}$gate_fact
}

if {$parasitics} {
  sta::with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat_timing: report_parasitic_annotation gave no count"
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  fact figure unannotated_drivers $unannotated
  fact figure partially_annotated_drivers $partial
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt

  # A driver without a net (a tree's dummy load, an unstitched scan input) has nothing to annotate.
  # The search stops at 50 drivers that have loads, since one already fails the run.
  sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set loaded 0
  set unchecked 0
  set listed 0
  foreach line [split $listing "\n"] {
    if {[string match "Found * partially unannotated*" $line]} break
    if {[string match "Found * unannotated drivers*" $line]} {
      set listed 1
      continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} continue
    if {$loaded >= 50} {
      incr unchecked
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          incr loads
        }
      }
    }
    fact unannotated $name $loads
    if {$loads} {
      incr loaded
    }
  }
  fact figure unannotated_unchecked $unchecked
}

# slack over the whole block
fact figure setup_wns_ps [ps [sta::worst_slack_cmd max]]
fact figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
fact figure hold_wns_ps [ps [sta::worst_slack_cmd min]]
fact figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
fact figure setup_failing_endpoints [sta::endpoint_violation_count max]
fact figure hold_failing_endpoints [sta::endpoint_violation_count min]
foreach {side check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  fact figure ${check}_worst_start [get_full_name [get_property $worst startpoint]]
  fact figure ${check}_worst_end [get_full_name [get_property $worst endpoint]]
}

set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 1 > $out/hold_paths.rpt

# Partition boundaries
# Each port of each copy is seen at the leaf pins next to it: the cells that the inner net of
# an input drives, and the cell that drives the inner net of an output.
set boundary_pins 0
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach port [get_pins $name/*] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    set net [get_nets -quiet $port_name]
    if {$net eq ""} {
      error "flat_timing: no inner net for $port_name"
    }
    set leaves {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} continue
      if {[string first $name/ [get_full_name $pin]] != 0} continue
      set leaf_direction [get_property $pin direction]
      if {($direction eq "input" && $leaf_direction eq "input") || ($direction eq "output" && $leaf_direction eq "output")} {
        lappend leaves $pin
      }
    }
    foreach pin $leaves {
      fact boundary $name [string range $port_name [string length $name/] end] $direction [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall] \
        [get_property $pin slack_max_rise] [get_property $pin slack_max_fall] [get_property $pin slack_min]
      incr boundary_pins
    }
  }
}
fact figure boundary_leaf_pins $boundary_pins

# worst setup and hold path across the link edge of each copy
file delete $out/boundary_paths.rpt
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach {group patterns} {input {link_rx_* link_tx_credit link_clear} output {link_tx_* slot_free rx_empty rx_error*}} {
    set through [get_pins [lmap pattern $patterns { string cat $name/ $pattern }]]
    foreach side {max min} {
      report_checks -path_delay $side -through $through -fields $fields -digits 1 >> $out/boundary_paths.rpt
    }
  }
}

# Clock arrival at every sampling point
# Registers and SRAMs come from the timer's register list, the PHY by its instance. A pin that
# the clock does not reach is written with empty times.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {[string match fakeram7_* $cell]} {
    set kind sram
  } elseif {$cell eq "d2d_phy"} {
    set kind phy
  } else {
    set kind register
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
    incr unclocked
  }
  fact clock_pin $kind [get_full_name $pin] $cell $late $early
}
fact figure unclocked_clock_pins $unclocked

# Registers behind clock gates
# Each gate's clock is followed through buffers and inverters to the register clock pins that it
# reaches. In shift, the worst slack at each such register's SI pin is written, empty where no
# path ends there.
if {$::env(FLAT_MODE) eq "shift"} {
  foreach pin [all_registers -clock_pins] {
    set register_clock([get_full_name $pin]) 1
  }
  set gated {}
  foreach gate $gates {
    set gate_name [get_full_name $gate]
    set pending [list [get_pins $gate_name/GCLK]]
    while {[llength $pending]} {
      set driver [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} continue
        set load_name [get_full_name $load]
        set cell [$load instance]
        if {[info exists register_clock($load_name)]} {
          dict set gated [get_full_name $cell] $gate_name
          continue
        }
        set library_cell [get_lib_cells */[[$cell cell] name]]
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
          foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend pending $output
          }
        }
      }
    }
  }
  dict for {register gate_name} $gated {
    set scan_in [get_pins -quiet $register/SI]
    if {$scan_in eq ""} {
      fact gated_register $register $gate_name none "" ""
    } else {
      fact gated_register $register $gate_name SI [get_property $scan_in slack_min] [get_property $scan_in slack_max]
    }
  }
  fact figure gated_registers [dict size $gated]
}

close $facts
if {$parasitics} {
  foreach copy [list $partition_spef $top_spef] {
    if {[file dirname $copy] eq $out} {
      file delete $copy
    }
  }
}
file delete {*}$gate_copies
puts "flat_timing: done"
