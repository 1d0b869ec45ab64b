# crayfish_sb parasitics of the routed top for the ECO, in a session of its own, since extraction
# drops the router's patches from the database it reads
read_db $::env(STAGE_INPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)
