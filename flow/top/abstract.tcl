# crayfish_sb timing view at one corner, from sign-off's netlist and parasitics of the routed top
# One corner a session, since with slow and fast loaded together the fast view gets the slow delays.
set corner $::env(CORNER)
set out $::env(ABSTRACT_DIR)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212

# kit, PHY and partition views of the corner
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty views/d2d_phy_[string tolower $corner].lib
read_liberty $::env(PARTITION_LIB)

read_verilog $::env(ABSTRACT_NETLIST)
if {![link_design crayfish_sb]} {
  error "abstract: crayfish_sb does not link"
}

# Parasitics
# Sign-off writes the SPEF with the divider '|' so that a slash stays part of a name. On the
# routed database OpenROAD's reader missed 1,646 drivers of that file, clock nets among them,
# so this session reads sign-off's netlist in OpenSTA with a copy of the SPEF whose divider is
# '/', as the flat timing run does. OpenSTA finds the names from '/' as well.
set spef $out/crayfish_sb_$corner.spef
exec sed -e {1,/^\*DIVIDER/s|^\*DIVIDER.*|*DIVIDER /|} $::env(ABSTRACT_SPEF) >$spef
read_spef $spef
file delete $spef

# A driver without parasitics counts only where its net has a load.
sta::with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set unannotated 0
set listed 0
foreach line [split $listing "\n"] {
  if {[string match "Found * partially unannotated*" $line]} break
  if {[string match "Found * unannotated drivers*" $line]} {
    set listed 1
    continue
  }
  if {!$listed || [string trim $line] eq ""} continue
  set pin [get_pins -quiet [string trim $line]]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net eq ""} continue
  foreach load [get_pins -quiet -of_objects $net] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
      incr unannotated
      puts "abstract: no parasitics on [get_full_name $pin]"
      break
    }
  }
}

# functional constraints with the built tree
# The SDC gives every input a BUFx2 driver. write_timing_model counts a port's driving cell into
# every arc from that port, and the chip drives these pins with its own cells, whose delay its
# tools find from the pin capacitance in the view. So the view is written with no driver on any
# port: set_driving_cell does nothing while the SDC is read, and the session stops if the SDC
# never called it.
set ::MODE func
set ::clock_tree_built 1
set drivers 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::drivers
}
source flow/top/crayfish_sb.sdc
source flow/top/scan_ports_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$drivers == 0} {
  error "abstract: flow/top/crayfish_sb.sdc sets no driving cell to leave out"
}
puts "abstract: $drivers set_driving_cell commands left out"
write_sdc -no_timestamp $out/crayfish_sb_func_$corner.sdc

set name crayfish_sb_[string tolower $corner]
write_timing_model -library_name $name -cell_name crayfish_sb $out/$name.lib

# Clock tree paths
# write_timing_model picks the earliest and latest clock sinks by their whole latency, which
# for a partition adds its own tree from the clock_tree_path arcs of its view, but then writes
# only the top's part of that sink's latency. Where a partition is the latest sink (TT and FF)
# the view's latest path came out shorter than its earliest. The view leaves derates out, so
# the four figures are taken again from report_clock_latency without derates and written over
# the tool's.
unset_timing_derate
sta::with_output_to_variable latency_report {
  report_clock_latency -clock core_clk -include_internal_latency -digits 5
}
set edge ""
foreach line [split $latency_report "\n"] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
    set edge [expr {$from eq $to ? $from : ""}]
  } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
    set tree(min,$edge) $early
    set tree(max,$edge) $late
  }
}
if {[array size tree] != 4} {
  error "abstract: report_clock_latency gave [array size tree] of 4 clock tree figures"
}
set channel [open $out/$name.lib]
set liberty [split [read $channel] "\n"]
close $channel
set written 0
set side ""
set edge ""
for {set index 0} {$index < [llength $liberty]} {incr index} {
  set line [lindex $liberty $index]
  if {[regexp {^\s*(timing|pin)\(} $line]} {
    set side ""
  }
  regexp {timing_type : (min|max)_clock_tree_path;} $line -> side
  regexp {cell_(rise|fall)\(scalar\)} $line -> edge
  if {$side ne "" && $edge ne ""
      && [regsub {values\("[^"]*"\)} $line "values(\"[format %.5f $tree($side,$edge)]\")" line]} {
    lset liberty $index $line
    incr written
  }
}
if {$written != 4} {
  error "abstract: $written of 4 clock tree figures replaced in $name.lib"
}
set channel [open $out/$name.lib w]
puts -nonewline $channel [join $liberty "\n"]
close $channel
puts "abstract: clock tree paths [format %.1f $tree(min,rise)] to [format %.1f $tree(max,rise)] ps rising,\
  [format %.1f $tree(min,fall)] to [format %.1f $tree(max,fall)] ps falling"
puts "abstract: $name written, $unannotated loaded drivers without parasitics"
