# Reference registers for the top's port budgets in the flow

# Sign-off times each corner in a session of its own, and the constraints'
# at_mean_arrival then gives the register nearest that corner's mean clock
# arrival. The flow loads the slow and fast corners together, where
# at_mean_arrival picks the one register nearest both means at once. In run
# 27 that register sat 16 ps before the slow mean, so the flow timed the
# inputs 16 ps earlier at SS than sign-off did, and an input path that the
# flow read at +15.8 ps failed sign-off at -0.6 ps.
#
# No register sits on both means, so the flow takes two, each on the side
# that makes its budgets at least as tight as sign-off's at the corner that
# decides them: setup at the slow corner, hold at the fast one.
#   inputs:  no earlier than the slow mean, no later than the fast mean;
#   outputs: no later than the slow mean, no earlier than the fast mean.
# Of the registers on the right side at both corners, the one whose larger
# distance from the two means is least is taken. Where no register is on the
# right side of both (ring_clk has few registers), the one that is least far
# on the wrong side is taken, and the log says by how much. packer.sdc uses this
# procedure where it exists (in the flow's sessions) and at_mean_arrival
# where it does not (in sign-off's).

# {pin {corner seconds}} of the clock's registers, with the means, as
# at_mean_arrival measures them
proc packer_budget_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  if {![dict size $means] || [lsort [dict keys $means]] ne {fast slow}} {
    return [list $name $means $offsets]
  }
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set times [dict get $rising $name]
    if {![dict exists $times slow] || ![dict exists $times fast]} {
      continue
    }
    dict set offsets $pin [list [expr {[dict get $times slow] - [dict get $means slow]}] \
      [expr {[dict get $times fast] - [dict get $means fast]}]]
  }
  return [list $name $means $offsets]
}

# The words for set_input_delay (side input) or set_output_delay (side output)
proc packer_budget_reference {clock {side input}} {
  lassign [packer_budget_offsets $clock] name means offsets
  if {![dict size $means]} {
    # Before the tree
    return [list -clock $name]
  }
  if {[lsort [dict keys $means]] ne {fast slow}} {
    error "packer_budget_reference: corners [dict keys $means] loaded, not slow and fast"
  }
  if {$side ni {input output}} {
    error "packer_budget_reference: side is $side, not input or output"
  }
  set sign [expr {$side eq "input" ? 1 : -1}]
  set ranked {}
  dict for {pin offset} $offsets {
    lassign $offset slow fast
    set wrong [expr {max(0.0, -$sign * $slow, $sign * $fast)}]
    lappend ranked [list $wrong [expr {max(abs($slow), abs($fast))}] [sta::get_full_name $pin] $pin $slow $fast]
  }
  if {![llength $ranked]} {
    error "packer_budget_reference: no register of $name has an arrival at both corners"
  }
  lassign [lindex [lsort -real -index 0 [lsort -real -index 1 [lsort -index 2 $ranked]]] 0] wrong off label pin slow fast
  puts [format "packer_budget_reference: %s %ss from %s, %+.1f ps from the slow mean and %+.1f ps from the fast one%s" \
    $name $side $label [expr {$slow * 1e12}] [expr {$fast * 1e12}] \
    [expr {$wrong > 0 ? [format ", %.1f ps on the other side" [expr {$wrong * 1e12}]] : ""}]]
  return [list -clock $name -reference_pin $pin]
}
