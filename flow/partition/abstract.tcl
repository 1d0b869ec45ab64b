# Each corner's view is written in a session of its own, and no port has a driving cell, so the
# arcs carry neither another corner's delays nor a port driver. write_timing_model counts a
# port's driving cell into every arc from that port: the driver on the data inputs made each
# mesh input's hold arc at FF about as much longer as the cell's delay, which the top then read
# as hold that flat timing does not find (record "Top routed on the frozen outline"). The top
# drives these pins with its own buffers. The SDC is read with its set_driving_cell lines taken
# out, and the session stops if there are none to take out.
source flow/partition/setup.tcl
read_db $::env(STAGE_INPUT)
set abstract_views 1
set ::clock_tree_built 1
set sdc_file [open $::env(PARTITION_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text]
if {$drivers == 0} {
  error "abstract: no set_driving_cell line in $::env(PARTITION_SDC)"
}
set view_sdc $::env(ABSTRACT_DIR)/view_[string tolower $corner].sdc
set sdc_file [open $view_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
puts "abstract: $drivers set_driving_cell lines left out of the views' SDC"
read_sdc $view_sdc
read_spef [file rootname $::env(STAGE_INPUT)].spef

set name crayfish_channel_[string tolower $corner]
write_timing_model -library_name $name $::env(ABSTRACT_DIR)/$name.lib
# The LEF as OpenROAD writes it; scripts/split_supply_pins.py cuts its supply pins into pieces
# for the top (mk/partition.mk).
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/crayfish_channel_whole.lef
}
