# Each corner's view is written in a session of its own, and clk has no driving cell, so the
# arcs carry neither another corner's delays nor the port driver.
source flow/partition/setup.tcl
read_db $::env(STAGE_INPUT)
set abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
read_spef [file rootname $::env(STAGE_INPUT)].spef

set name crayfish_channel_[string tolower $corner]
write_timing_model -library_name $name $::env(ABSTRACT_DIR)/$name.lib
# The LEF as OpenROAD writes it; scripts/split_supply_pins.py cuts its supply pins into pieces
# for the top (mk/partition.mk).
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/crayfish_channel_whole.lef
}
