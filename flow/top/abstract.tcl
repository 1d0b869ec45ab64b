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
# The SDC gives every input a BUFx2 driver, clk too. The view's clock arcs and insertion must
# start at the pin itself, where the chip's tree will drive it, so clk is taken out of that
# command while the SDC is read.
set ::MODE func
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lsearch -all -inline -not -exact [lindex $args end] [get_ports clk]]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
source flow/top/crayfish_sb.sdc
source flow/top/scan_ports_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
write_sdc -no_timestamp $out/crayfish_sb_func_$corner.sdc

set name crayfish_sb_[string tolower $corner]
write_timing_model -library_name $name -cell_name crayfish_sb $out/$name.lib
puts "abstract: $name written, $unannotated loaded drivers without parasitics"
