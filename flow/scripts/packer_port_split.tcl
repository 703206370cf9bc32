# Port buffer split

# An input's port buffer can feed pin registers that need hold delay and
# logic toward other registers or clock gates that needs less or none. With
# one buffer on the port net, the hold repair can only delay the port net
# ahead of the split, and the other branch loses that delay from its setup:
# release 1.1 lost it at ingress0_valid's sector clock gate (+6.6 ps at SS,
# behind 186 ps of hold cells), and run 27 at ingress1_valid's path through
# four cells into u_status_counters/stall_seen (-0.6 ps at SS in sign-off,
# behind an HB4xp67 and a BUFx4, 187 ps, that lane 1's pin register behind
# one AND gate needed). So before any hold repair, a load of a port buffer
# moves to a twin buffer on the port net if its logic reaches a clock gate's
# enable within a few gates, or if every register and clock gate that it
# reaches lies at least three cells from the buffer, so that its own cells
# give it most of the hold delay that a pin register needs. A load whose
# logic reaches an output, a bank pin, or more gates than the depth stays.
# The repair then moves only the loads that miss hold behind a delay cell,
# so the pin registers' delay never sits ahead of the other branch, which
# gets a delay cell of its own behind the twin if it misses hold itself.
# Clock ports are left alone.
set port_split_depth 4
set port_split_cells 3
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

# The sinks that an input pin's logic reaches within depth gates, with the
# cells passed on the way (the pin's own cell counts as one unless it is the
# sink): {enable cells} for a clock gate's enable, {register cells} for a
# register's or a clock gate's other input, {open 0} for an output, a bank
# pin or logic deeper than depth.
proc port_split_sinks {iterm depth {cells 0}} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    if {[[$iterm getMTerm] getName] eq "ENA"} {
      return [list [list enable $cells]]
    }
    return [list [list register $cells]]
  }
  if {[$master isBlock]} {
    return [list [list open 0]]
  }
  if {[$master isSequential]} {
    return [list [list register $cells]]
  }
  if {$depth == 0} {
    return [list [list open 0]]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]] > 0} {
      lappend sinks [list open 0]
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks {*}[port_split_sinks $load [expr {$depth - 1}] [expr {$cells + 1}]]
      }
    }
  }
  return $sinks
}

# Why a load of a port buffer moves to the twin, or "" if it stays
proc port_split_reason {load depth min_cells} {
  set sinks [port_split_sinks $load $depth]
  set kinds [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
  if {"enable" in $kinds} {
    return "clock gate enable"
  }
  if {[llength $sinks] == 0 || "open" in $kinds} {
    return ""
  }
  set nearest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  if {$nearest >= $min_cells} {
    return "registers $nearest or more cells on"
  }
  return ""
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

  # Sort the buffer's loads into those that need the hold delay and the others
  set need {}
  set free {}
  set reasons {}
  foreach load [$out_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set reason [port_split_reason $load $port_split_depth $port_split_cells]
    if {$reason ne ""} {
      lappend free $load
      lappend reasons "[[$load getInst] getName]/[[$load getMTerm] getName] ($reason)"
    } else {
      lappend need $load
    }
  }
  if {[llength $need] == 0 || [llength $free] == 0} {
    continue
  }
  puts [format "port split: %s, %d loads stay on %s and %d move to %s_direct: %s" [$bterm getName] \
    [llength $need] [$buffer getName] [llength $free] [$buffer getName] [join $reasons ", "]]
  incr port_split_count
  if {[info exists port_split_dry] && $port_split_dry} {
    continue
  }

  # Give the moving loads a twin buffer beside the first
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
}
puts "port split: $port_split_count port buffers split"
