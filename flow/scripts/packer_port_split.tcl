# Port buffer split

# An input's port buffer can feed registers that need hold delay and a clock
# gate's enable, which is clocked about 170 ps before the registers and needs
# less. With one buffer on the port net, the hold repair can only delay the
# port net ahead of the split, and the enable loses that delay from its
# setup (release 1.1: +6.6 ps at ingress0_valid's clock gate, behind 186 ps
# of hold cells that the valid's pin register needed). So before any hold
# repair, the loads whose logic reaches a clock gate's enable within a few
# gates move to a twin buffer on the port net. The repair moves only loads
# that miss hold behind a new delay cell, so the registers' delay never sits
# ahead of the enable. Clock ports are left alone.
set port_split_depth 4
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

# Whether an input pin's logic reaches a clock gate's enable
proc port_split_gates {iterm depth} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "ENA"}]
  }
  if {$depth == 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [port_split_gates $load [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set port_split_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [dict exists $clock_ports [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getITermCount] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set out_net [[$buffer findITerm Y] getNet]
  if {$out_net eq "NULL"} {
    continue
  }

  # Sort the buffer's loads by whether they reach a clock gate's enable
  set need {}
  set free {}
  foreach load [$out_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[port_split_gates $load $port_split_depth]} {
      lappend free $load
    } else {
      lappend need $load
    }
  }
  if {[llength $need] == 0 || [llength $free] == 0} {
    continue
  }

  # Give the enables a twin buffer beside the first
  set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_direct]
  set twin_net [odb::dbNet_create $block [$out_net getName]_direct]
  lassign [$buffer getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $net
  [$twin findITerm Y] connect $twin_net
  foreach load $free {
    $load disconnect
    $load connect $twin_net
  }
  puts [format "port split: %s, %d loads on %s and %d toward clock gate enables on %s: %s" [$bterm getName] \
    [llength $need] [$buffer getName] [llength $free] [$twin getName] \
    [join [lmap load $free {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}] ", "]]
  incr port_split_count
}
puts "port split: $port_split_count port buffers split"
