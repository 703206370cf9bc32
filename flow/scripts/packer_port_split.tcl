# Port buffer split

# An input's port buffer can feed both registers, which may need hold delay,
# and a clock gate's enable, which is clocked about 170 ps before them, has
# little setup slack and needs no hold delay. With one buffer on the port
# net, the hold repair can only delay the port net ahead of the split, and
# the enable loses that delay from its setup (release 1.1: +6.6 ps at
# ingress0_valid, behind 186 ps of hold cells). So the loads with little
# setup slack move to a twin buffer on the port net before any hold repair,
# if their hold slack covers the margin and what routing may take from it
# (10 ps, and up to 32 ps in run 21). The repair moves only loads that miss
# hold behind a new delay cell, so the twin's loads keep their direct path.
set port_split_setup 80
set port_split_hold 60
set block [ord::get_db_block]
set port_split_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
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

  # Sort the buffer's loads by the slacks of the paths through them, ps
  set out_pin [get_pins -quiet [$buffer getName]/Y]
  if {$out_pin eq ""} {
    continue
  }
  set need {}
  set free {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"] {
    set load [sta::sta_to_db_pin $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "INF" && $setup < $port_split_setup && ($hold eq "INF" || $hold >= $port_split_hold)} {
      lappend free $load
    } else {
      lappend need $load
    }
  }
  if {[llength $need] == 0 || [llength $free] == 0} {
    continue
  }

  # Give the loads that need speed a twin buffer beside the first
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
  puts [format "port split: %s, %d loads on %s and %d on %s" [$bterm getName] \
    [llength $need] [$buffer getName] [llength $free] [$twin getName]]
  incr port_split_count
}
puts "port split: $port_split_count port buffers split"
