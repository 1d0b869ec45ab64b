# crayfish_sb scan ports in mode func, read after crayfish_sb.sdc

# Scan ports carry data only while scan_en is high, which is mode shift, where they are timed at
# 10 ns with 30% outside. In func scan_en is held at 0, so every scan flop takes D and no value on
# a scan_in port reaches a register (SDFHx1 gives QN = !(SE ? SI : D), and scan_in nets end on
# SI pins and their port buffers only, which scripts/scan_stitch.py traces). scan_out is
# defined only while scan_en is high (interface document, mesh ports), so nothing samples it
# in func. The chains cross up to 440 um between a partition and the west or east edge, which
# one 943 ps cycle with 350 ps outside cannot carry.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
