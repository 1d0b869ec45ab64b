# Yosys synthesis for both levels, run as: yosys -c flow/synth.tcl
yosys -import

set top $::env(SYNTH_TOP)
set files $::env(SYNTH_FILES)
set netlist $::env(SYNTH_NETLIST)
set lib_dir $::env(SYNTH_LIB_DIR)
set period_ps $::env(SYNTH_PERIOD_PS)

# slow corner cells, LVT first so flops come out LVT
set vt_order {LVT RVT}
set cell_libs {}
foreach vt $vt_order {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_order 0]_SS_*.lib] 0]
foreach lib $cell_libs {
  read_liberty -lib $lib
}

# SRAMs stay black boxes, known by their Liberty
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_liberty -lib $lib_dir/$macro.lib
}

# at the top the partitions and the PHY are black boxes
set blackbox_args {}
foreach module [split $::env(SYNTH_BLACKBOXES)] {
  lappend blackbox_args --blackboxed-module $module
}
read_slang {*}$files --top $top --keep-hierarchy {*}$blackbox_args
hierarchy -check -top $top

# assertions are for simulation
chformal -remove

# generic synthesis, hierarchy kept
synth -top $top -noabc
opt -purge

# DFFHQx4 has no scan twin, so plain flops map to DFFHQN and swap to SDFH later
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# gate mapping for delay, without the kit's adder map
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -D $period_ps
opt_clean -purge

# ties and buffers for the place-and-route netlist
setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check

foreach macro {fakeram7_64x256 fakeram7_128x64} {
  lappend liberty_args -liberty $lib_dir/$macro.lib
}
tee -o [file rootname $netlist].stat stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $netlist
