# Packer clock trunks

source $::env(PACKER_SCRIPTS)/packer_pre_cts.tcl

namespace eval packer_clock {
  variable block [ord::get_db_block]
  variable micron [$block getDbUnitsPerMicron]
  variable trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  variable tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  # Padding stages drive only the next stage or a tap's input, so they need
  # no tap's strength: in run 20b its 314 BUFx12f padding stages drew 2.2 mW
  # of the top's 19.4 mW at TT. At SS BUFx3 gives about 20 ps a stage, as
  # BUFx12f does, for about a quarter of its internal power (BUFx4: 27 ps).
  variable pad_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]

  # Repeater spacing on express trunks and on register trunks, whose nodes
  # also set the size of the register groups, and wide gate size, um
  # Express stages of 150 um on M6 reached 60 to 75 ps of slew at SS, over
  # the 50 ps clock path limit; at 100 um they take about 46 ps (run 31c).
  variable express_step 100.0
  variable register_step 70.0
  variable wide_gate 150.0

  # Leaf tree insertion from a tap's input at the slow corner, ps
  # The builder adds no buffer for a single sink. Above the knee each
  # doubling of the sinks costs one slope. Fitted to the builder's trees
  # under the taps of this floorplan.
  variable leaf_single 20.0
  variable leaf_base 65.0
  variable leaf_slope 13.0
  variable leaf_knee 40.0

  # Trunk rule, with PACKER_TRUNK_RULE=1
  # Double width and spacing halve a trunk wire's resistance on any layer.
  # The global router does not hold clock nets to the flow's clock layers,
  # M6 and M7: in run 22b trunk stages of 125 to 150 um ran on M4, and the
  # far banks set the insertion delay. Release 1.1 is built without it.
  variable trunk_rule_on [expr {[info exists ::env(PACKER_TRUNK_RULE)] && $::env(PACKER_TRUNK_RULE) eq "1"}]
  variable trunk_rule CLOCK_TRUNK
  variable trunk_resistance_factor 0.5

  # Spacing rule on the trunks, used where the trunk rule is off
  # Routed express stages of 91 to 96 um on M6 read 36 to 71 ps of slew at
  # SS (run 31c). The slow ones ran between signal wires, with 16.5 fF of
  # coupling capacitance against 2.6 fF for the fast ones. Three times the
  # spacing keeps the neighbours off on the layers that the trunks use.
  variable spacing_rule CLOCK_TRUNK_SPACING

  # Clock gate delay at the slow corner, ps
  variable gate_delay 55.0

  # Lead of the registers behind input ports at the slow corner, ps
  # An earlier capture lowers the hold that every input bit needs, within
  # the port skew window.
  variable input_port_lead 15.0

  variable nodes {}
  variable taps {}
  variable slots {}
  variable taken {}
  variable rows {}
  variable tap_nets {}
  variable count 0
  variable columns {}
}

# Locate the strips
namespace eval packer_clock {
  set core [$block getCoreArea]
  set banks {}
  foreach name {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7} {
    lappend banks [[$block findInst $name] getBBox]
  }
  set bank_boxes [lmap box $banks {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set north_row [lrange $bank_boxes 0 3]
  set south_row [lrange $bank_boxes 4 7]
  set bank_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
  set bank_east [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
  set south_top [tcl::mathfunc::max {*}[lmap box $south_row {lindex $box 3}]]
  set south_bottom [tcl::mathfunc::min {*}[lmap box $south_row {lindex $box 1}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap box $north_row {lindex $box 1}]]
  set north_top [tcl::mathfunc::max {*}[lmap box $north_row {lindex $box 3}]]

  # Center lines of the strips and the spine, um
  variable line
  dict set line west [expr {([$core xMin] + $bank_west) / 2.0 / $micron}]
  dict set line east [expr {($bank_east + [$core xMax]) / 2.0 / $micron}]
  dict set line south [expr {([$core yMin] + $south_bottom) / 2.0 / $micron}]
  dict set line spine [expr {($south_top + $north_bottom) / 2.0 / $micron}]
  dict set line north [expr {($north_top + [$core yMax]) / 2.0 / $micron}]
  puts [format "Clock lines: west x %.1f, east x %.1f, south y %.1f, spine y %.1f, north y %.1f" \
    {*}[lmap key {west east south spine north} {dict get $line $key}]]
}

# Name the strip a point lies in; a point on a bank edge belongs to the strip it faces
proc packer_clock::region {x y} {
  variable micron
  variable bank_boxes
  variable bank_west
  variable bank_east
  variable south_top
  variable north_bottom
  variable south_bottom
  variable north_top
  set x [expr {$x * $micron}]
  set y [expr {$y * $micron}]
  foreach box $bank_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set y [expr {$y - $y1 < $y2 - $y ? $y1 - 1 : $y2 + 1}]
      break
    }
  }
  if {$x < $bank_west} { return west }
  if {$x > $bank_east} { return east }
  if {$y > $north_top} { return north }
  if {$y < $south_bottom} { return south }
  return spine
}

# Tell whether a column at x crosses the banks rather than a channel
proc packer_clock::over_banks {x} {
  variable micron
  variable bank_boxes
  set x [expr {$x * $micron}]
  foreach box $bank_boxes {
    if {$x >= [lindex $box 0] + 2 * $micron && $x <= [lindex $box 2] - 2 * $micron} { return 1 }
  }
  return 0
}

# Index the rows and the fixed cells in them
namespace eval packer_clock {
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Place a clock cell, fixed, on the free site nearest to x y (um)
proc packer_clock::place {inst x y} {
  variable micron
  variable rows
  variable taken
  set x [expr {round($x * $micron)}]
  set y [expr {round($y * $micron)}]
  set width [[$inst getMaster] getWidth]
  set near [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] $row}]]
  foreach entry [lrange $near 0 200] {
    lassign [lindex $entry 1] row_y row_x1 row_x2 orient site
    if {$x < $row_x1 - 20 * $micron || $x > $row_x2 + 20 * $micron} continue
    set base [expr {$row_x1 + round(double($x - $row_x1) / $site) * $site}]
    for {set k 0} {$k < 400} {incr k} {
      set offset [expr {($k % 2 ? 1 : -1) * (($k + 1) / 2) * $site}]
      set x1 [expr {$base + $offset}]
      set x2 [expr {$x1 + $width}]
      if {$x1 < $row_x1 || $x2 > $row_x2} continue
      set free 1
      if {[dict exists $taken $row_y]} {
        foreach span [dict get $taken $row_y] {
          if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { set free 0; break }
        }
      }
      if {!$free} continue
      $inst setOrient $orient
      $inst setLocation $x1 $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $x1 $x2]
      return
    }
  }
  error "no free site for [$inst getName] near $x $y"
}

# Free the site of a clock cell that is taken out again
proc packer_clock::release {inst} {
  variable taken
  set box [$inst getBBox]
  set row_y [$box yMin]
  set span [list [$box xMin] [$box xMax]]
  set spans [dict get $taken $row_y]
  set index [lsearch -exact $spans $span]
  if {$index >= 0} { dict set taken $row_y [lreplace $spans $index $index] }
}

# Add a buffer at x y (um) driven by a net; return the net it drives, named
# apart from the buffer, as a Verilog netlist needs
proc packer_clock::buffer {name master x y input} {
  variable block
  set inst [odb::dbInst_create $block $master $name]
  place $inst $x $y
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Run repeaters from x0 y0 to x1 y1, at most one step apart; record each as a trunk node
proc packer_clock::run {trunk net x0 y0 x1 y1 spacing} {
  variable nodes
  variable count
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $spacing - 0.01)))}]
  for {set i 1} {$i <= $pieces} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($pieces)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($pieces)}]
    set net [buffer ${trunk}_[incr count] $::packer_clock::trunk_master $x $y $net]
    lappend nodes [dict create trunk $trunk region [region $x $y] x $x y $y net $net]
  }
  return $net
}

# Start a branch with a buffer of its own at x y, so that no node drives
# several long wires
proc packer_clock::split {trunk net x y} {
  variable nodes
  variable count
  set net [buffer ${trunk}_[incr count] $::packer_clock::trunk_master $x $y $net]
  lappend nodes [dict create trunk $trunk region [region $x $y] x $x y $y net $net]
  return $net
}

# Build a trunk from a root at x y that reaches every target point
# A weak root, such as a clock gate, drives only one buffer beside it.
# A column at the root's x joins the north strip, the spine and the south
# strip: repeaters every step in a side strip, one hop over each bank row
# elsewhere (M7 is free over the banks, the channels are blocked). Each line
# then runs both ways from the column, and the side strips hang off the spine.
proc packer_clock::trunk {trunk net x y targets step {weak_root 0}} {
  variable line
  variable columns
  if {$weak_root} { set net [split $trunk $net $x $y] }
  set side ""
  set column_x $x
  switch -- [region $x $y] {
    west { set side west; set column_x [dict get $line west] }
    east { set side east; set column_x [dict get $line east] }
    default {
      while {![over_banks $column_x]} { set column_x [expr {$column_x + 1.0}] }
    }
  }

  # Move a column over the west bank column into the west strip
  # Over a bank row the column is one hop on M7, 95 um or more, with no place
  # for a repeater. The ring_clk pin lies over bank 0, and its hop to the
  # spine read 87 ps of slew at SS (run 31c).
  if {$side eq "" && [region $x $y] in {north south} && $x - [dict get $line west] < $step / 2} {
    set side west
    set column_x [dict get $line west]
  }
  dict set columns $trunk $column_x

  # Sort the targets by line
  set extent {}
  foreach point $targets {
    lassign $point tx ty
    set name [region $tx $ty]
    if {$name eq $side} { set name column }
    if {$name in {west east}} {
      dict lappend extent $name $ty
      dict lappend extent spine [dict get $line $name]
    } elseif {$name eq "column"} {
      dict lappend extent column $ty
    } else {
      dict lappend extent $name $tx
    }
  }
  foreach name {north spine south} {
    if {[dict exists $extent $name]} { dict lappend extent column [dict get $line $name] }
  }

  # Column
  set join [dict create]
  set start_y [expr {$side eq "" ? [dict get $line [region $x $y]] : $y}]
  if {abs($column_x - $x) + abs($start_y - $y) > $step / 3} {
    set net [run $trunk $net $x $y $column_x $start_y 1e9]
  }
  if {$side eq ""} { dict set join [region $x $y] $net }
  if {[dict exists $extent column]} {
    set spacing [expr {$side eq "" ? 1e9 : $step}]
    set low [tcl::mathfunc::min $start_y {*}[dict get $extent column]]
    set high [tcl::mathfunc::max $start_y {*}[dict get $extent column]]
    set both [expr {$high - $start_y >= 1.0 && $start_y - $low >= 1.0}]
    set column_net $net
    foreach {from to} [list $start_y $high $start_y $low] {
      if {abs($to - $from) < 1.0} continue
      set net [expr {$both ? [split $trunk $column_net $column_x $from] : $column_net}]
      set stops [list $to]
      foreach name {north spine south} {
        set stop [dict get $line $name]
        if {($side eq "" || [dict exists $extent $name]) && ($stop - $from) * ($to - $stop) > 0} { lappend stops $stop }
      }
      set stops [lsort -real -unique $stops]
      if {$to < $from} { set stops [lreverse $stops] }
      set last $net
      set last_y $from
      foreach stop $stops {
        set last [run $trunk $last $column_x $last_y $column_x $stop $spacing]
        set last_y $stop
        foreach name {north spine south} {
          if {abs($stop - [dict get $line $name]) < 0.01} { dict set join $name $last }
        }
      }
    }
  }

  # Lines along the strips and the spine
  foreach name {north spine south} {
    if {![dict exists $extent $name] || ![dict exists $join $name]} continue
    set line_y [dict get $line $name]
    set low [tcl::mathfunc::min $column_x {*}[dict get $extent $name]]
    set high [tcl::mathfunc::max $column_x {*}[dict get $extent $name]]
    foreach to [list $high $low] {
      if {abs($to - $column_x) < $step / 2} continue
      set start [split $trunk [dict get $join $name] $column_x $line_y]
      set end [run $trunk $start $column_x $line_y $to $line_y $step]
      foreach strip {west east} {
        if {$name eq "spine" && abs($to - [dict get $line $strip]) < 1.0} { dict set join $strip $end }
      }
    }
  }

  # Side strips from the ends of the spine
  foreach name {west east} {
    if {$name eq $side || ![dict exists $extent $name] || ![dict exists $join $name]} continue
    set strip_x [dict get $line $name]
    set line_y [dict get $line spine]
    set low [tcl::mathfunc::min $line_y {*}[dict get $extent $name]]
    set high [tcl::mathfunc::max $line_y {*}[dict get $extent $name]]
    foreach to [list $high $low] {
      if {abs($to - $line_y) < $step / 2} continue
      set start [split $trunk [dict get $join $name] $strip_x $line_y]
      run $trunk $start $strip_x $line_y $strip_x $to $step
    }
  }
}

# Find the trunk node nearest to a sink, in the sink's own strip where one is there
# With upstream set, a sink on a line takes the nearest node between it and
# the trunk's column, so that the node's wire runs past the sink to the next
# node. A node beyond the sink drove a wire back to it as well: 147 um in
# all from a spine node in run 31c, against 98 um to the next node alone.
proc packer_clock::nearest {trunk x y {upstream 0}} {
  variable nodes
  variable columns
  variable line
  set name [region $x $y]
  set best ""
  set best_distance 1e12
  foreach pass {upstream own any} {
    if {$pass eq "upstream" && (!$upstream || $name ni {north spine south})} continue
    foreach node $nodes {
      if {[dict get $node trunk] ne $trunk} continue
      if {$pass eq "own" && [dict get $node region] ne $name} continue
      if {$pass eq "upstream"} {
        set column_x [dict get $columns $trunk]
        if {abs([dict get $node y] - [dict get $line $name]) > 1.0} continue
        if {abs([dict get $node x] - $column_x) > abs($x - $column_x) + 1.0} continue
      }
      set distance [expr {abs([dict get $node x] - $x) + abs([dict get $node y] - $y)}]
      if {$distance < $best_distance} { set best $node; set best_distance $distance }
    }
    if {$best ne ""} break
  }
  return $best
}

# Hang a group of sink pins on a trunk node through a tap buffer
# The tap starts with no padding, a slot between the node and the tap buffer.
# Bank pins get no leaf tree, so their tap sits between them.
proc packer_clock::tap {clock name node pins kind leaf_net} {
  variable taps
  variable tap_nets
  set x [dict get $node x]
  set y [dict get $node y]
  if {$kind eq "macro"} {
    set points [lmap pin $pins {where $pin}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  }
  set net [buffer $name $::packer_clock::tap_master $x $y [dict get $node net]]
  foreach pin $pins { $pin connect $net }
  set inst [[ord::get_db_block] findInst $name]
  dict set taps $name [dict create clock $clock kind $kind node $node pins $pins net $net \
    input [$inst findITerm A] from [dict get $node net] x $x y $y stages {}]
  if {$leaf_net eq $name} {
    lappend tap_nets [$net getName]
  } elseif {$leaf_net ne ""} {
    lappend tap_nets $leaf_net
  }
}

# Pin location in um
proc packer_clock::where {iterm} {
  variable micron
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# Clock tree path of the bank's clock pins at the slow corner, midway between
# its first and last flop, ps
# The view gives the paths at an ideal clock edge and without derates. At the
# top the bank's cells run late by the SDC's cell derate, and a clock pin's
# slew delays the bank's first stage: the view's late output arcs of the same
# clock, indexed by clock slew, give that shift. The midpoint alone read the
# banks 21 ps early at SS in run 20b; with both it reads them 3 ps early.
proc packer_clock::bank_tree_path {pin slew} {
  variable tree_paths
  if {![info exists tree_paths] || ![dict exists $tree_paths $pin]} {
    dict set tree_paths $pin [bank_view_clock $pin]
  }
  lassign [dict get $tree_paths $pin] middle slews shifts
  set shift [lindex $shifts end]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    if {$slew <= $s1 || $i == [llength $slews] - 1} {
      set d0 [lindex $shifts [expr {$i - 1}]]
      set d1 [lindex $shifts $i]
      set shift [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
      break
    }
  }
  return [expr {[late_cell_derate] * ($middle + $shift)}]
}

# The SDC's late cell derate
proc packer_clock::late_cell_derate {} {
  variable late_derate
  if {[info exists late_derate]} { return $late_derate }
  set handle [open $::env(PACKER_SDC)]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$} $text -> late_derate]} {
    error "no late cell derate in $::env(PACKER_SDC)"
  }
  return $late_derate
}

# From the bank's slow view: the midpoint of a clock pin's tree paths, the
# clock slews of the output arcs, and each slew's shift of the late arc of
# the lightest load over its shift at the first slew
proc packer_clock::bank_view_clock {pin} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *.gz $file]} continue
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {cell\s*\(\s*"?bank"?\s*\)} $text]} continue
    if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text start]} { error "no pin $pin in the bank's view" }
    set end [string first "pin(" $text [expr {[lindex $start 1] + 1}]]
    set section [string range $text [lindex $start 1] $end]
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $type;.*?cell_rise.*?values\\(\"(\[0-9.\]+)\"\\)" $section -> value]} {
        error "no $type at $pin in the bank's view"
      }
      lappend values $value
    }
    set middle [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    if {![regexp {lu_table_template\(delay_template\)\s*\{[^\}]*?variable_1 : input_net_transition;[^\}]*?index_1\("([^"]+)"\)} $text -> index]} {
      error "no clock slew index in the bank's view"
    }
    set slews [lmap value [::split $index ,] {string trim $value}]
    set arc "related_pin : \"$pin\";\\s*timing_type : rising_edge;\\s*when : \"$pin\";\\s*cell_rise\\(delay_template\\)\\s*\\S\\s*values\\((\[^;\]+)\\);"
    if {![regexp $arc $text -> rows]} { error "no late output arc of $pin in the bank's view" }
    set firsts {}
    foreach row [regexp -all -inline {"[^"]+"} $rows] {
      lappend firsts [string trim [lindex [::split [string trim $row \"] ,] 0]]
    }
    if {[llength $firsts] != [llength $slews]} { error "output arc of $pin does not match the clock slew index" }
    set shifts [lmap value $firsts {expr {$value - [lindex $firsts 0]}}]
    return [list $middle $slews $shifts]
  }
  error "no slow Liberty view of the bank"
}

# Tell whether an instance passes the clock on, as a clock gate does
proc packer_clock::clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
  }
  return 0
}

# Split the sinks of each clock into registers, gates and bank pins, and
# take them off the port net
namespace eval packer_clock {
  variable sinks {}
  foreach clock {clk ring_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set kind macro
      } elseif {[clock_output $inst]} {
        set kind gate
      } else {
        set kind register
      }
      dict lappend sinks $clock [list $kind $iterm]
    }
    foreach entry [dict get $sinks $clock] { [lindex $entry 1] disconnect }
  }
}

# Output net of a gate and the clock pins on it
proc packer_clock::gated {inst} {
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      set net [$other getNet]
      set pins {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend pins $load }
      }
      return [list $net $pins]
    }
  }
  error "gate [$inst getName] drives nothing"
}

# Width plus height of the box around some pins, um
proc packer_clock::spread {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [where $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Find the wide gates, whose registers spread over more than a trunk step
namespace eval packer_clock {
  variable wide {}
  foreach clock {clk ring_clk} {
    foreach entry [dict get $sinks $clock] {
      lassign $entry kind iterm
      if {$kind ne "gate"} continue
      set inst [$iterm getInst]
      set gated_pins [lindex [gated $inst] 1]
      if {[spread $gated_pins] <= $wide_gate} continue
      dict set wide [$inst getName] [list $clock $iterm $gated_pins]
      puts [format "Clock gate %s is wide: %d registers over %.0f um" [$inst getName] \
        [llength $gated_pins] [spread $gated_pins]]
    }
  }
}

# Build the trunks of each clock
# Bank pins and the registers of wide gates, which need the earliest clock,
# take an express trunk. Registers and local gates take a register trunk,
# whose root carries the delay that they share. A wide gate is cloned beside
# its registers, so they are the express trunk's targets.
namespace eval packer_clock {
  foreach clock {clk ring_clk} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set root_net [buffer ${clock}_root $trunk_master $port_x $port_y $port_net]

    set express {}
    set registers {}
    foreach entry [dict get $sinks $clock] {
      lassign $entry kind iterm
      set name [[$iterm getInst] getName]
      if {$kind eq "macro"} {
        lappend express [where $iterm]
      } elseif {[dict exists $wide $name]} {
        lappend express {*}[lmap pin [lindex [dict get $wide $name] 2] {where $pin}]
      } else {
        lappend registers [where $iterm]
      }
    }
    puts "Clock $clock: [llength $express] express sinks, [llength $registers] register sinks"
    if {[llength $express]} { trunk ${clock}_express $root_net $port_x $port_y $express $express_step }

    # Leave a slot at the register trunk's root for the delay that its taps share
    set register_net [buffer ${clock}_register_root $trunk_master $port_x $port_y $root_net]
    set root_inst [$block findInst ${clock}_register_root]
    dict set slots ${clock}_register [dict create from $root_net input [$root_inst findITerm A] \
      x $port_x y $port_y stages {}]
    trunk ${clock}_register $register_net $port_x $port_y $registers $register_step
  }
}

# Clone each wide gate once for each express trunk node that its registers
# hang on, beside those registers, with the same enable and test enable
# The first group keeps the original gate.
namespace eval packer_clock {
  variable copies {}
  dict for {name entry} $wide {
    lassign $entry clock clock_iterm pins
    set inst [$block findInst $name]
    set groups {}
    foreach pin $pins {
      set node [nearest ${clock}_express {*}[where $pin]]
      dict lappend groups [list [dict get $node x] [dict get $node y]] $pin
    }
    set gated_net [lindex [gated $inst] 0]
    set copy 0
    dict for {key group} $groups {
      set points [lmap pin $group {where $pin}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

      # Take the test enable from a scan_en branch of the group's own flops,
      # which lies beside the copy, not from the original gate's branch
      set local_scan_enable NULL
      foreach pin $group {
        set enable [[$pin getInst] findITerm SE]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} { set local_scan_enable [$enable getNet]; break }
      }
      if {$copy == 0} {
        place $inst $x $y
        $inst setPlacementStatus PLACED
        if {$local_scan_enable ne "NULL"} { [$inst findITerm SE] connect $local_scan_enable }
        incr copy
        continue
      }
      set copy_name [string map {/ _ [ _ ] _ \\ {}} $name]_copy_$copy
      set clone [odb::dbInst_create $block [$inst getMaster] $copy_name]
      place $clone $x $y
      $clone setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block ${copy_name}_gated]
      $output_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set other [$clone findITerm $pin_name]
        if {[$iterm isOutputSignal]} {
          $other connect $output_net
        } elseif {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $gated_net} {
          $other connect [$iterm getNet]
        }
      }
      if {$local_scan_enable ne "NULL"} { [$clone findITerm SE] connect $local_scan_enable }
      foreach pin $group { $pin connect $output_net }
      dict lappend sinks $clock [list gate [$clone findITerm [[$clock_iterm getMTerm] getName]]]
      dict set copies $copy_name $clock
      incr copy
    }
    dict set copies $name $clock
    puts [format "Clock gate %s: %d copies" $name $copy]
  }
}

# Find the registers that capture straight from input ports
# Walk from the data ports through buffers and inverters to the first flops.
# A register behind logic keeps the common arrival, since its input path has
# no hold to spare and its setup pays for a lead. The clock, reset, scan
# enable and scan ports are left out: they reach every flop or only a
# synchronizer.
namespace eval packer_clock {
  variable input_registers {}
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {![regexp {^(ingress\d+_(valid|data|tag)|open_(valid|line|mask)|egress_credit|ring_in_(valid|data))} [$bterm getName]]} continue
    lappend frontier [$bterm getNet]
  }
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
          dict set input_registers [$inst getName] 1
          continue
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  puts "Clock: [dict size $input_registers] registers capture from input ports"
}

# Hang the sinks on their trunk nodes
# Registers share a tap for each node, those behind input ports one of their
# own, and so do the two bank pins of a column; every gate has its own.
namespace eval packer_clock {
  foreach clock {clk ring_clk} {
    set groups {}
    foreach entry [dict get $sinks $clock] {
      lassign $entry kind iterm
      lassign [where $iterm] x y
      set name [[$iterm getInst] getName]
      if {$kind eq "macro"} {
        set node [nearest ${clock}_express $x $y 1]
      } elseif {[dict exists $copies $name]} {
        set node [nearest ${clock}_express $x $y]
      } else {
        set node [nearest ${clock}_register $x $y]
      }
      if {$kind eq "register" && [dict exists $input_registers $name]} { set kind input }
      set place [list [dict get $node x] [dict get $node y]]
      set key [list $place [expr {$kind eq "gate" ? "gate $name" : $kind}] [expr {$kind eq "macro" ? round($x) : ""}]]
      dict lappend groups $key $iterm
      dict set group_node $key $node
    }
    set index 0
    dict for {key pins} $groups {
      lassign $key place kind
      set name ${clock}_tap_[incr index]
      set leaf ""
      set lead 0
      if {$kind in {register input}} {
        set leaf $name
        set lead [expr {$kind eq "input"}]
      } elseif {[lindex $kind 0] eq "gate"} {
        lassign [gated [[lindex $pins 0] getInst]] gated_net loads
        set leaf [$gated_net getName]
        set lead 1
        foreach load $loads {
          if {![dict exists $input_registers [[$load getInst] getName]]} { set lead 0; break }
        }
      }
      tap $clock $name [dict get $group_node $key] $pins $kind $leaf
      dict set taps $name lead [expr {$lead ? $input_port_lead : 0.0}]
      if {$leaf ne "" && $leaf ne $name} { dict set taps $name loads $loads }
    }
  }
}

# Put the trunk rule, or the spacing rule, on every trunk net, the roots and
# the bank taps' nets
# The register taps' nets are left to the tree builder, which makes their
# leaves.
namespace eval packer_clock {
  if {$trunk_rule_on} {
    create_ndr -name $trunk_rule -width {M2:M7 *2} -spacing {M2:M7 *2}
    set rule $trunk_rule
  } else {
    create_ndr -name $spacing_rule -spacing {M4:M7 *3}
    set rule $spacing_rule
  }
  set trunk_nets {}
  foreach node $nodes { lappend trunk_nets [[dict get $node net] getName] }
  foreach clock {clk ring_clk} { lappend trunk_nets ${clock}_root_net ${clock}_register_root_net }
  dict for {name tap} $taps {
    if {[dict get $tap kind] eq "macro"} { lappend trunk_nets [[dict get $tap net] getName] }
  }
  foreach name [lsort -unique $trunk_nets] {
    if {[$block findNet $name] eq "NULL"} { error "no trunk net $name" }
    assign_ndr -ndr $rule -net $name
  }
  puts "Clock trunk rule $rule on [llength [lsort -unique $trunk_nets]] nets"
}

# Estimate clock wires as the trunks' rule makes them
# The clock wire figures are per meter in the estimator and per um in the
# command (kohm and fF, the libraries' units).
proc packer_clock::clock_wire_rc {factor} {
  set_wire_rc -clock -layer M6
  set scene [sta::cmd_scene]
  set resistance [est::wire_clk_resistance $scene]
  set capacitance [est::wire_clk_capacitance $scene]
  set_wire_rc -clock -resistance [expr {$resistance * $factor * 1e-9}] -capacitance [expr {$capacitance * 1e9}]
}

# Set the number of padding stages in a slot
proc packer_clock::pad {slot_name count} {
  variable taps
  variable slots
  variable block
  if {[dict exists $taps $slot_name]} { set slot [dict get $taps $slot_name] } else { set slot [dict get $slots $slot_name] }
  set input [dict get $slot input]
  $input disconnect
  foreach inst [dict get $slot stages] {
    set net [[$inst findITerm Y] getNet]
    release $inst
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set net [dict get $slot from]
  set stages {}
  for {set i 1} {$i <= $count} {incr i} {
    set name ${slot_name}_delay_$i
    set net [buffer $name $::packer_clock::pad_master [dict get $slot x] [dict get $slot y] $net]
    lappend stages [$block findInst $name]
  }
  $input connect $net
  dict set slot stages $stages
  if {[dict exists $taps $slot_name]} { dict set taps $slot_name $slot } else { dict set slots $slot_name $slot }
}

# Predicted arrival at the sinks behind a tap, slow corner, ps
# Before the leaf trees are built a tap drives all its sinks, so its own
# delay means nothing yet: the leaf model counts from the tap's input.
proc packer_clock::arrival {name} {
  variable taps
  variable gate_delay
  set tap [dict get $taps $name]
  set kind [dict get $tap kind]
  set pins [dict get $tap pins]
  if {$kind eq "macro"} {
    set worst 0.0
    foreach pin $pins {
      set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      set time [expr {[get_property [get_pins $pin_name] arrival_max_rise]
        + [bank_tree_path [[$pin getMTerm] getName] [get_property [get_pins $pin_name] slew_max_rise]]}]
      set worst [expr {max($worst, $time)}]
    }
    return $worst
  }
  set time [get_property [get_pins $name/A] arrival_max_rise]
  set loads [llength $pins]
  if {[lindex $kind 0] eq "gate"} {
    set time [expr {$time + $gate_delay}]
    set loads [expr {[dict exists $tap loads] ? [llength [dict get $tap loads]] : 1}]
  }
  return [expr {$time + [leaf $loads]}]
}

# Leaf tree insertion for a number of sinks, ps
proc packer_clock::leaf {loads} {
  variable leaf_single
  variable leaf_base
  variable leaf_slope
  variable leaf_knee
  if {$loads == 1} { return $leaf_single }
  return [expr {$leaf_base + $leaf_slope * max(0.0, log($loads / $leaf_knee) / log(2))}]
}

# Pad every tap, and the shared root of each register trunk, so that the
# sinks behind them land together
# The clocks are propagated only while the trunks are timed here.
namespace eval packer_clock {
  set_propagated_clock [all_clocks]
  if {$trunk_rule_on} { clock_wire_rc $trunk_resistance_factor }

  # Time one padding stage on the first register tap
  estimate_parasitics -placement
  set probe [lindex [dict keys $taps] [lsearch [lmap tap [dict values $taps] {dict get $tap kind}] register]]
  set before [arrival $probe]
  pad $probe 4
  estimate_parasitics -placement
  set stage_delay [expr {([arrival $probe] - $before) / 4.0}]
  pad $probe 0
  puts [format "Clock padding: %.1f ps a stage" $stage_delay]

  # The first pass sets the target from the unpadded taps; later passes only
  # correct each tap towards it. A tap with a lead aims that much earlier.
  variable target {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    foreach clock {clk ring_clk} {
      set times {}
      dict for {name tap} $taps {
        if {[dict get $tap clock] eq $clock} { dict set times $name [arrival $name] }
      }
      set changed 0
      if {$pass == 1} {
        set late 0.0
        dict for {name time} $times {
          set late [expr {max($late, $time + [dict get $taps $name lead])}]
        }
        dict set target $clock $late

        # Share what every register tap needs at the register trunk's root
        set shared 1e9
        dict for {name time} $times {
          if {[dict get $taps $name node trunk] ne "${clock}_register"} continue
          set shared [expr {min($shared, $late - [dict get $taps $name lead] - $time)}]
        }
        set shared [expr {$shared == 1e9 ? 0 : max(0, int(floor($shared / $stage_delay)))}]
        pad ${clock}_register $shared
        dict for {name time} $times {
          set stages [expr {round(($late - [dict get $taps $name lead] - $time) / $stage_delay)}]
          if {[dict get $taps $name node trunk] eq "${clock}_register"} { incr stages -$shared }
          if {$stages > 0} { pad $name $stages; incr changed }
        }
      } else {
        dict for {name time} $times {
          set stages [llength [dict get $taps $name stages]]
          set more [expr {round(([dict get $target $clock] - [dict get $taps $name lead] - $time) / $stage_delay)}]
          if {$more != 0 && $stages + $more >= 0} { pad $name [expr {$stages + $more}]; incr changed }
        }
      }
      puts [format "Clock %s pass %d: target %.1f ps, %d stages at the register root, %d taps changed" \
        $clock $pass [dict get $target $clock] [llength [dict get $slots ${clock}_register stages]] $changed]
    }
  }

  # Report the predicted arrivals
  estimate_parasitics -placement
  dict for {name tap} $taps {
    puts [format "  %-40s %-28s %4d pins %2d stages %6.1f ps" $name [dict get $tap kind] \
      [llength [dict get $tap pins]] [llength [dict get $tap stages]] [arrival $name]]
  }
  unset_propagated_clock [all_clocks]

  # Estimate the leaf nets as plain M6 wires
  if {$trunk_rule_on} { set_wire_rc -clock -layer M6 }
}

# Hand the tap nets to the tree builder, which reads CTS_ARGS after this hook
namespace eval packer_clock {
  puts "Clock taps for the tree builder: [llength $tap_nets] nets"
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tap_nets]}"
}
