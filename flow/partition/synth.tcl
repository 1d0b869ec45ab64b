source flow/partition/setup.tcl

read_verilog $::env(STAGE_INPUT)
link_design crayfish_channel

write_db $::env(STAGE_OUTPUT)
