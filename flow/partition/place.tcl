source flow/partition/setup.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl

# Tie-offs, scan twins and clock gates are placed as given, and SLVT waits for the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# port buffers
buffer_ports -inputs -outputs

# Each port buffer starts beside its pin and stays there through global placement, so that the
# driver outside sees a short net and the buffer drives the wire inside. Left to the placer,
# they sat by their loads, up to 17 fF of wire from the pin behind the budget's BUFx2 driver.
# They take every row of a band twelve rows deep in turn, which keeps the band about half full
# for the router. A pin over an SRAM column leaves its buffer to the placer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows 12
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
set port_buffers {}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match {input*} [$inst getName]] && ![string match {output*} [$inst getName]]} continue
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set row [expr {$index % $band_rows}]
  if {[$pin yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$core yMax] - ($row + 1) * $row_height}]
  } else {
    set y [expr {[$core yMin] + $row * $row_height}]
  }
  set blocked 0
  foreach box $macros {
    if {$x + [$master getWidth] > [$box xMin] && $x < [$box xMax] && $y + $row_height > [$box yMin] && $y < [$box yMax]} {
      set blocked 1
    }
  }
  if {$blocked} continue
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend port_buffers $inst
  incr index
}
puts "place: [llength $port_buffers] port buffers beside their pins"

# timing-driven global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# electrical repair, then setup
# Legalization once stopped on one cell that lay beyond the default search from a free site
# (DPL-0036), so it searches wider.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# port and repair buffers came after the grid: join their supply pins
global_connect

# An unconstrained endpoint, an unclocked register or a constraint that matched nothing stops the flow.
set setup_report [file dirname $::env(STAGE_OUTPUT)]/place_check_setup.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report]} {
  error "check_setup: see $setup_report"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUTPUT)
