# Spare cell report

# Counts the spare cells of a final layout by master and clock, how many are
# in use (an input off its tie net), and how far the logic lies from the
# nearest spare group.
set odb_file $::env(SPARE_ODB)
if {![file exists $odb_file]} {
  error "spare report: $odb_file not found"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare report: [$block getName] from $odb_file"

# Sort the cells into spares and logic
set spares {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILL)} [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend logic $inst
  }
}
if {[llength $spares] == 0} {
  error "spare report: no spare cells in [$block getName]"
}

# Follow a clock net up through the tree's buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return none
}

# Count by master, clock and use
set masters {}
set clocks {}
set groups {}
set used {}
foreach inst $spares {
  dict incr masters [[$inst getMaster] getName]
  regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    dict incr clocks [clock_port [$clock_pin getNet]]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
      lappend used [$inst getName]
      break
    }
  }
}
puts [format "spare report: %d spare cells in %d groups, %d logic cells (%.2f%% of all)" \
  [llength $spares] [dict size $groups] [llength $logic] \
  [expr {100.0 * [llength $spares] / ([llength $spares] + [llength $logic])}]]
dict for {master count} $masters {
  puts [format "  %-24s %4d" $master $count]
}
dict for {clock count} $clocks {
  puts "spare report: $count spare flops on $clock"
}
puts "spare report: [llength $used] spare cells in use[expr {[llength $used] ? ": [lsort $used]" : ""}]"

# Distance from each logic cell to the nearest group's centre
set centres {}
dict for {group points} $groups {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set worst 0
set total 0.0
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $d < $nearest} {
      set nearest $d
    }
  }
  set total [expr {$total + $nearest}]
  if {$nearest > $worst} {
    set worst $nearest
  }
}
puts [format "spare report: logic within %.1f um of a group's centre, %.1f um on average (Manhattan)" \
  [expr {double($worst) / $dbu}] [expr {$total / [llength $logic] / $dbu}]]
