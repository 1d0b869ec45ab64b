# crayfish_sb parasitics of the routed top for the ECO, in a session of its own, since extraction
# drops the router's patches from the database it reads. The names are made plain first, as in the
# final stage, so that every net of the SPEF is found, and the ECO reads the database written here.
read_db $::env(STAGE_INPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)
source flow/top/names.tcl
plain_names [ord::get_db_block] extract
write_db $::env(STAGE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
