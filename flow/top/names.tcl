# Names for the netlist and the SPEF, shared by the final stage and the ECO's extraction

# Nets named after cells
# The tree stage gave each buffer that it inserted and its output net one name, and Verilog
# keeps cells and nets in one name space (the gate-level simulation's reader stopped on it).
proc plain_names {block stage} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set fresh ${name}_net
      if {[$block findNet $fresh] ne "NULL"} {
        error "$stage: cannot rename net $name, $fresh exists"
      }
      $net rename $fresh
      incr renamed
    }
  }
  puts "$stage: $renamed nets renamed after the cells that drive them"

  # Plain slashes in names
  # The tree builder writes the slash of a kept module's name escaped (clknet_0_u_config_regs\/drop_clk),
  # while the cells and nets from synthesis keep it plain. A SPEF reader takes one form only, and the
  # netlist prints both alike, so the escaped ones are made plain.
  set unescaped 0
  foreach {kind objects} [list Inst [$block getInsts] Net [$block getNets]] {
    foreach object $objects {
      set name [$object getName]
      if {[string first "\\/" $name] < 0} {
        continue
      }
      set plain [string map {"\\/" /} $name]
      if {[$block find$kind $plain] ne "NULL"} {
        error "$stage: cannot rename $name, $plain exists"
      }
      $object rename $plain
      incr unescaped
    }
  }
  puts "$stage: $unescaped escaped names made plain"
}
