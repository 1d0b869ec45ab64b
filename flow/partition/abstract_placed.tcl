# Floorplan views of the placed partition, for the top's floorplan in CI
# Outline and pins are frozen, so these give the top the same floorplan as the routed partition's
# views. The Liberty carries no wire delay, and only the top's floorplan reads it.
source flow/partition/setup.tcl
read_db $::env(STAGE_INPUT)
read_sdc $::env(PARTITION_SDC)
write_timing_model -library_name crayfish_channel_ss $::env(VIEW_DIR)/crayfish_channel_ss.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/crayfish_channel_whole.lef
