source flow/partition/setup.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(PARTITION_SDC)
source $platform/setRC.tcl

# Tie-offs, scan twins and clock gates are placed as given, and SLVT waits for the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# port buffers
buffer_ports -inputs -outputs

# timing-driven global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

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
