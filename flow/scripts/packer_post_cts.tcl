# Packer timing repair after the clock tree

# Lighten the tree builder's crowded branch points
# Where the builder stacks its levels in one spot, one BUFx16f drives up to
# 16 others, 36 fF of input pins, and their inputs read 55 to 65 ps of slew
# at SS once routed (run 31c). The builder takes every level's buffer from
# its root buffer, so a weaker choice there slows every tree. Each of those
# loads drives a small group of registers, which BUFx8 serves with a third of
# the input capacitance.
namespace eval packer_leaves {
  set block [ord::get_db_block]
  set light [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} { lappend loads $inst }
    }
    if {[llength $loads] <= 8} continue

    # Take the loads that drive registers alone, in a box of 25 um or less
    # (half perimeter), which BUFx8 drives within the register pins' slew
    set count 0
    foreach inst $loads {
      if {[$inst getMaster] eq $light} continue
      set leaf 1
      set xs {}
      set ys {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set leaf 0 }
        }
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
      if {!$leaf || $span > 25.0} continue
      $inst swapMaster $light
      incr count
    }
    if {$count} { puts "Clock net [$net getName]: $count of [llength $loads] buffers resized" }
    incr resized $count
  }
  puts "Clock leaves: $resized buffers resized to [$light getName]"
}

# Pad the register and gate taps again on the built leaf trees
# The tree script pads each tap by a model of the leaf tree and the clock
# gate. Against the trees built in run 32 it counted 29 ps too much for the
# flit gate and 19 ps too much for its leaves, and up to 30 ps too little for
# the lane skid registers' clustered trees, so the egress registers came 48
# ps before the port registers' mean at sign-off. Each such tap now moves to
# the target by its registers' mean arrival on the placement's estimate.
# Bank taps keep the count of the bank's view.
namespace eval packer_clock {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Read the arrival at every register and gate clock pin, by its name in STA
  proc clock_pin_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
  }

  # Mean arrival of the registers behind a tap, or "" where none is timed
  proc tap_mean {name arrivals} {
    variable taps
    set tap [dict get $taps $name]
    set sinks [expr {[dict exists $tap loads] ? [dict get $tap loads] : [dict get $tap pins]}]
    set times {}
    foreach iterm $sinks {
      set pin_name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {[dict exists $arrivals $pin_name] && [string is double -strict [dict get $arrivals $pin_name]]} {
        lappend times [dict get $arrivals $pin_name]
      }
    }
    if {[llength $times] == 0} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  for {set pass 1} {$pass <= 2} {incr pass} {
    set arrivals [clock_pin_arrivals]
    foreach clock {clk ring_clk} {
      set changed 0
      set untimed 0
      set early 1e9
      set late -1e9
      dict for {name tap} $taps {
        if {[dict get $tap clock] ne $clock || [dict get $tap kind] eq "macro"} continue
        set mean [tap_mean $name $arrivals]
        if {$mean eq ""} { incr untimed; continue }
        set aim [expr {[dict get $target $clock] - [dict get $tap lead]}]
        set early [expr {min($early, $mean - $aim)}]
        set late [expr {max($late, $mean - $aim)}]
        set stages [llength [dict get $tap stages]]
        set count [expr {max(0, $stages + round(($aim - $mean) / $stage_delay))}]
        if {$count != $stages} { pad $name $count; incr changed }
      }
      if {$untimed} { error "clock $clock: $untimed taps with no timed register" }
      puts [format "Clock %s leaves, pass %d: taps from %+.1f to %+.1f ps of the target, %d taps changed" \
        $clock $pass $early $late $changed]
    }
    estimate_parasitics -placement
  }
  set arrivals [clock_pin_arrivals]
  dict for {name tap} $taps {
    if {[dict get $tap kind] eq "macro"} continue
    puts [format "  %-40s %-28s %2d stages, mean %6.1f ps" $name [dict get $tap kind] \
      [llength [dict get $tap stages]] [tap_mean $name $arrivals]]
  }
}

# Read the constraints again with the tree built, so that port budgets count
# from the mean arrival at the top's registers. The registers' arrivals are
# measured on the placement's wire estimate: read before it, as up to run 27,
# the constraints took a far spare flop as the reference, which sat at the
# mean without wires and 16 ps before it once routed.
# packer_budget_reference.tcl picks one register for the inputs and one for
# the outputs, each on the side of both corners' means that keeps the flow's
# budgets at least as tight as sign-off's.
source $::env(PACKER_SCRIPTS)/packer_budget_reference.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PACKER_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Repair slew again, because the clock tree script clones the flit clock gate
# away from the scan_en branch that drives its test enable
repair_design

# Keep hold delay off the setup-critical branches of the inputs
source $::env(PACKER_SCRIPTS)/packer_port_split.tcl

# Repair setup and hold against the propagated clocks, then legalize
# Inputs with a minimum delay of 0 ps, timed from the register nearest the
# mean arrival, miss hold by the 5% OCV on both clock paths, about 40 ps at
# FF. The kit's HB4xp67 delay cell covers that in one cell where BUFx2 takes
# four, so the repair may use it.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing_helper
detailed_placement
check_placement -verbose
