# Parasitics of the routed partition for the repair after routing, in a session of its own,
# since extraction drops the router's patches from the database it reads.
source flow/partition/setup.tcl
read_db $::env(STAGE_INPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_INPUT)].spef
