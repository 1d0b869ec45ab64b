# crayfish_sb abstract LEF and its M8 and M9 supply straps, from the routed database
# write_abstract_lef gives the supply pins only the M9 pads of the bump plan, so the straps are
# listed here and scripts/abstract_supply_pins.py makes them ports of their nets.
set out $::env(ABSTRACT_DIR)
read_db $::env(STAGE_INPUT)
write_abstract_lef -bloat_occupied_layers $out/crayfish_sb_whole.lef

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set straps [open $out/supply_straps.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.4f [expr {double($value) / $units}]
      }]
      puts $straps [join [list [$net getName] $layer {*}$corners] \t]
    }
  }
}
close $straps
puts "abstract_lef: written"
