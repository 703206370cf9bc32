# Port buffer split

# An input's port buffer can feed registers that need hold delay and loads
# that need none, such as a clock gate's enable, which is clocked about
# 170 ps before the registers. With one buffer on the port net, the hold
# repair can only delay the port net ahead of the split, and every load loses
# that delay from its setup (release 1.1: +6.6 ps at ingress0_valid's clock
# gate, behind 186 ps of hold cells). So the loads whose hold slack covers
# the margin and what routing may take from it (10 ps, and up to 32 ps in
# run 21) move to a twin buffer on the port net before any hold repair. The
# repair moves only loads that miss hold behind a new delay cell, so the
# twin's loads keep their direct path unless they miss hold themselves.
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

  # Sort the buffer's loads by the hold slack of the paths through them, ps
  set out_pin [get_pins -quiet [$buffer getName]/Y]
  if {$out_pin eq ""} {
    continue
  }
  set need {}
  set free {}
  set slacks {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"] {
    set load [sta::sta_to_db_pin $pin]
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= $port_split_hold} {
      lappend free $load
    } else {
      lappend need $load
    }
    lappend slacks [format "%s %.0f" [get_full_name $pin] $hold]
  }
  if {[llength $need] == 0 || [llength $free] == 0} {
    continue
  }

  # Give the loads with hold slack to spare a twin buffer beside the first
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
  puts [format "port split: %s, %d loads on %s and %d on %s (hold slack, ps: %s)" [$bterm getName] \
    [llength $need] [$buffer getName] [llength $free] [$twin getName] [join $slacks ", "]]
  incr port_split_count
}
puts "port split: $port_split_count port buffers split"
