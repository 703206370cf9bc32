# Spare cell groups

# The level's own file sets spare_groups, spare_mix (masters and counts of
# one group), spare_anchors and spare_clocks and then sources this one. An
# anchor is {label pattern kind}: the group sits at the register of the
# pattern nearest to the centroid of all of them, and half the flops of a
# ring group are on the ring clock. Groups beyond the anchors
# go where the logic is farthest from any group. A later call, after the
# placement has changed, moves the groups to the points of the new one.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_loads 16

proc spare_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILL)} [$master getName]]} {
    return 0
  }
  return [expr {![string match spare_* [$inst getName]]}]
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greatest and mean Manhattan distance from a logic cell to its nearest point, um
proc spare_reach {block points dbu} {
  set worst 0
  set total 0.0
  set count 0
  set far {}
  foreach inst [$block getInsts] {
    if {![spare_is_logic $inst]} {
      continue
    }
    lassign [spare_center $inst] x y
    set nearest ""
    foreach point $points {
      lassign $point px py
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    set total [expr {$total + $nearest}]
    incr count
    if {$nearest > $worst} {
      set worst $nearest
      set far [list $x $y]
    }
  }
  return [list [expr {double($worst) / $dbu}] [expr {$total / max(1, $count) / $dbu}] $far]
}

# Place the anchored groups beside their registers, then add groups where
# the logic is farthest from any group
set points {}
set labels {}
set kinds {}
foreach anchor $spare_anchors {
  lassign $anchor label pattern kind
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "spare cells: anchor $label matches no register ($pattern)"
  }
  set sx 0
  set sy 0
  foreach inst $members {
    lassign [spare_center $inst] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  set best ""
  foreach inst $members {
    lassign [spare_center $inst] x y
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $d < $best} {
      set best $d
      set point [list $x $y]
    }
  }
  lappend points $point
  lappend labels $label
  lappend kinds $kind
}
set extra 0
while {[llength $points] < $spare_groups} {
  lassign [spare_reach $block $points $dbu] worst mean far
  lappend points $far
  lappend labels far$extra
  lappend kinds core
  incr extra
}
lassign [spare_reach $block $points $dbu] worst mean far
puts [format "spare cells: %d groups, %d by the data flow and %d at the farthest logic; logic within %.1f um of a group (mean %.1f um)" \
  [llength $points] [llength $spare_anchors] $extra $worst $mean]

# Move the groups of an earlier call to the points of this placement
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> label]} {
    continue
  }
  set index [lsearch -exact $labels $label]
  if {$index < 0} {
    error "spare cells: [$inst getName] belongs to no group"
  }
  lassign [lindex $points $index] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved > 0} {
  puts "spare cells: $moved cells moved to their group's point"
  return
}

# Build each group: flops on their clocks and the scan enable, every other
# input on a tie cell, outputs open
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set ring_flops 0
foreach {master_name count} $spare_mix {
  if {[string match SDFH* $master_name]} {
    set ring_flops [expr {$count / 2}]
  }
}
set created 0
set dont_touch {}
foreach point $points label $labels kind $kinds {
  lassign $point x y
  set prefix spare_${label}
  set members {}
  set inputs {}
  set fixed {}
  set flop_count 0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: master $master_name not found"
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} short
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $short]_$k]
      lappend members $inst
      if {[$master isSequential]} {
        set clock [dict get $spare_clocks core]
        if {$kind eq "ring" && $flop_count < $ring_flops} {
          set clock [dict get $spare_clocks ring]
        }
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SE] connect $scan_enable
        lappend inputs [$inst findITerm D]
        incr flop_count
      } else {
        lappend fixed $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
  }

  # Tie the inputs low, a tie cell for each few loads
  set ties [expr {int(ceil([llength $inputs] / double($spare_tie_loads)))}]
  for {set t 0} {$t < $ties} {incr t} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tielo_$t]
    set net [odb::dbNet_create $block ${prefix}_tie_$t]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$t * $spare_tie_loads}] [expr {($t + 1) * $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend fixed $tie $net
    lappend members $tie
  }

  lappend dont_touch {*}$fixed

  # Put the group at its anchor for the detailed placer to spread
  foreach inst $members {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  incr created [llength $members]
  puts [format "spare cells: %s at %.1f %.1f um, %d cells, %d flops" $prefix \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $members] $flop_count]
}

# Connect the supplies, which the later global connections skip on cells
# that are dont_touch
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare cells: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Keep repair and resizing off the gates, ties and tie nets. The flops stay
# free, because the clock tree builder must connect them.
foreach object $dont_touch {
  $object setDoNotTouch 1
}
puts "spare cells: $created cells in [llength $points] groups"
