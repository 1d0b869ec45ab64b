# The session holds the slow corner alone, and clk has no driving cell, so the view's
# arcs carry neither a faster corner's delays nor the port driver.
source flow/partition/setup.tcl
read_db $::env(STAGE_INPUT)
set abstract_views 1
read_sdc flow/crayfish_channel.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/crayfish_channel.lef
write_timing_model -library_name crayfish_channel_ss $::env(ABSTRACT_DIR)/crayfish_channel_ss.lib
