# Threshold swaps on the routed top, judged on its own extraction
#
# The ECO's repairs are judged on the base database's parasitics, and the
# nets that it routes again come out a few picoseconds different. The last
# misses are mended here without a new wire: a cell takes its own master in
# another threshold flavor, which in this kit has the same size and the same
# pin shapes, so that every route stays as it is. A setup miss gets a
# faster flavor on its path, a hold miss a slower one and a slew miss the
# fastest flavor of its driver, each kept only where it mends its check and
# leaves the other check through the cell above its margin.
source $::env(SCRIPTS_DIR)/load.tcl
set source_file $::env(PACKER_VT_SOURCE)
read_db $source_file
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc [file rootname $source_file].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# Parasitics from packer_eco_extract.tcl: an extraction in this session
# would drop the router's patches from the wires that it writes
read_spef [file rootname $source_file].spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# A swap tells the global router that the cell's nets changed, and it
# crashes in that call unless an incremental session is open. The session is
# never ended: ending it routes those nets again globally and drops their
# detailed wires (19 nets left open in run 22's first try).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Sign-off read hold on the input ports' paths up to 4.8 ps under this
# extraction (run 22: +3.1 ps at FF where the flow read +7.9 ps), and 3.4 ps
# under it on a flit register's scan path (run 27: +4.6 ps against +8.0), so
# hold is mended to 12 ps here, and no swap for setup or slew may leave less. Setup
# must end at +10 ps at SS in sign-off, so it is mended to 13 ps.
set setup_margin 13.0
set hold_margin 12.0
set slew_limit 300.0
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc wired_nets {block} {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  return $wired
}
set wired_before [wired_nets $block]
proc worst {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}
proc report_state {label} {
  puts "packer vt: $label: setup [format %.1f [worst max]] ps, hold [format %.1f [worst min]] ps"
}
report_state "before"

# The flavors of a master, slowest first
proc flavor {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}
# The repair's delay cell takes its other flavors too, though the platform's
# *xp* pattern bars them. Run 28 left an HB4xp67 in RVT on scan_in[23]'s
# path into bank 3 (-23.8 ps at SS, +94.8 ps of hold at FF), which in LVT
# meets both (+18.0 and +85.0 ps).
proc swap_to {inst vt} {
  lassign [flavor [[$inst getMaster] getName]] stem
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern ${stem}$vt] && $stem ne "HB4xp67_ASAP7_75t_"} {
      return 0
    }
  }
  set lib_cell [get_lib_cells -quiet */${stem}$vt]
  if {$lib_cell eq ""} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex $lib_cell 0]
  return 1
}
# The cells on the worst path of a kind (min or max) into an endpoint, read
# from its report up to the data arrival time, the last cell first
proc path_insts {endpoint min_max} {
  sta::redirect_string_begin
  report_checks -path_delay $min_max -to $endpoint -digits 4
  set text [sta::redirect_string_end]
  set insts {}
  set parsed 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set parsed 1
      break
    }
    if {![regexp {[\^v] (\S+) \((\S+)\)$} $line -> pin_name master]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [flavor [[$inst getMaster] getName]] ne ""} {
      lappend insts $inst
    }
  }
  if {!$parsed} {
    error "packer vt: no data arrival time in the $min_max report to $endpoint"
  }
  return [lreverse $insts]
}

# Setup: a faster flavor for a cell of the path, kept where setup gains and
# hold through the cell stays above its margin. The resizer's own threshold
# move took cells of other footprints (HB4xp67 to BUFx4), so it is not used.
set setup_swaps 0
for {set round 0} {$round < 10 && [worst max] < $setup_margin} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  set changed 0
  foreach endpoint [dict keys $endpoints] {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      puts "packer vt: setup at port $endpoint left as it is"
      continue
    }
    foreach inst [path_insts $pin max] {
      set before_setup [get_property $pin slack_max]
      if {$before_setup >= $setup_margin} {
        break
      }
      set master [[$inst getMaster] getName]
      lassign [flavor $master] stem vt
      set faster [dict get {R L L SL SL {}} $vt]
      if {$faster eq "" || ![swap_to $inst $faster]} {
        continue
      }
      set out [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      set hold [get_property [lindex $out 0] slack_min]
      set after_setup [get_property $pin slack_max]
      if {$hold < $hold_margin || $after_setup <= $before_setup} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      } else {
        puts "packer vt: setup at $endpoint from [format %.1f $before_setup] to [format %.1f $after_setup] ps"
        incr setup_swaps
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
}
puts "packer vt: $setup_swaps setup swaps"
report_state "after setup swaps"

# Hold: a slower flavor for a cell of the path, kept where hold gains and
# setup through the cell stays above the margin
set swaps 0
for {set round 0} {$round < 10 && [worst min] < $hold_margin} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  set changed 0
  foreach endpoint [dict keys $endpoints] {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      puts "packer vt: hold at port $endpoint left as it is"
      continue
    }
    foreach inst [path_insts $pin min] {
      set before_hold [get_property $pin slack_min]
      if {$before_hold >= $hold_margin} {
        break
      }
      set master [[$inst getMaster] getName]
      lassign [flavor $master] stem vt
      set slower [dict get {SL L L R R {}} $vt]
      if {$slower eq "" || ![swap_to $inst $slower]} {
        continue
      }
      set out [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      set setup [get_property [lindex $out 0] slack_max]
      set after_hold [get_property $pin slack_min]
      if {$setup < $setup_margin || $after_hold <= $before_hold} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      } else {
        puts "packer vt: hold at $endpoint from [format %.1f $before_hold] to [format %.1f $after_hold] ps"
        incr swaps
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
}
puts "packer vt: $swaps hold swaps"
report_state "after hold swaps"

# Slew: the fastest flavor for the driver of each pin over the limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
    continue
  }
  if {$slew <= $slew_limit} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [lindex [flavor [[$inst getMaster] getName]] 1] in {"" SL}} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![swap_to $inst SL]} {
      continue
    }
    if {[get_property $driver slack_min] < $hold_margin} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    } else {
      incr slew_swaps
    }
  }
}
puts "packer vt: $slew_swaps slew swaps"
report_state "after slew swaps"
report_check_types -max_slew -max_capacitance -violators

# Every change must be a flavor of the same cell, of the same size
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$before eq $now} {
    continue
  }
  lassign [flavor $before] stem_before
  lassign [flavor $now] stem_now
  set old_master [[ord::get_db] findMaster $before]
  if {$stem_before eq "" || $stem_before ne $stem_now
      || [$old_master getWidth] != [[$inst getMaster] getWidth]
      || [$old_master getHeight] != [[$inst getMaster] getHeight]} {
    error "packer vt: [$inst getName] went from $before to $now, which is no threshold swap"
  }
  puts "packer vt: [$inst getName] $before -> $now"
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "packer vt: the number of cells changed"
}
puts "packer vt: $swapped cells swapped"
if {[wired_nets $block] != $wired_before} {
  error "packer vt: [expr {$wired_before - [wired_nets $block]}] nets lost their wires"
}
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force [file rootname $source_file].sdc $::env(RESULTS_DIR)/5_route.sdc
