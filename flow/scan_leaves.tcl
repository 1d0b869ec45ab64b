# Scan chains by clock leaf
# Stitched by location, many QN-to-SI hops cross from one leaf of the clock tree to another, and
# hold repair buffers each of them. Each chain keeps its flops, but those on one leaf follow each
# other, the leaves in the order in which the chain first met them. Both ends of a chain have a
# port buffer.
proc order_scan_chains_by_leaf {block first_port chains} {
  set crossings_before 0
  set crossings_after 0
  for {set bit $first_port} {$bit < $first_port + $chains} {incr bit} {
    set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set net $port_net
    # a port buffer stands in front of the first flop
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    set first_net $net
    set chain {}
    while 1 {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          if {$next ne ""} {
            error "scan chain $bit: net [$net getName] feeds two SI pins"
          }
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      if {[string match SDFH* [[$next getMaster] getName]] == 0} {
        error "scan chain $bit: SI of [$next getName] is not a scan flop's"
      }
      if {[string match */u_sync/* [$next getName]]} {
        error "scan chain $bit: synchronizer flop [$next getName] would be reordered"
      }
      lappend chain $next
      set net [[$next findITerm QN] getNet]
      if {[llength $chain] > 100000} {
        error "scan chain $bit: no end"
      }
    }
    # the chain's last QN feeds the scan_out port's buffer
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] getFirstOutput] getNet]
        foreach bterm [$output getBTerms] {
          if {[$bterm getName] eq "scan_out\[$bit\]"} {
            lappend sinks $iterm
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$bit\]"} {
        error "scan chain $bit: scan_out without a port buffer"
      }
    }
    if {[llength $sinks] != 1 || [llength $chain] < 2} {
      error "scan chain $bit: [llength $chain] flops, [llength $sinks] scan_out buffers"
    }
    set out_sink [lindex $sinks 0]

    # order by leaf
    set leaves {}
    set previous ""
    foreach inst $chain {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_before
      }
      set previous $leaf
      dict lappend leaves $leaf $inst
    }
    set ordered {}
    dict for {leaf members} $leaves {
      lappend ordered {*}$members
    }

    # stitch
    set net $first_net
    set previous ""
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_after
      }
      set previous $leaf
    }
    $out_sink disconnect
    $out_sink connect $net
    puts "cts: scan chain $bit, [llength $ordered] flops on [dict size $leaves] leaves"
  }
  puts "cts: scan hops between leaves from $crossings_before to $crossings_after"
}
