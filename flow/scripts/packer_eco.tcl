# Packer slew and timing ECO on the routed database

# Nets from the north strip to the spine cross a bank row, and their routes
# there run longer than the global routes promised, so a few drivers reach
# over sign-off's 320 ps (run 15: 8 pins at SS, up to 363 ps). The ECO
# sizes up the drivers of every pin over 300 ps on the extracted parasitics,
# splits the nets that stay over at their bank crossings, repairs the setup
# and hold that detailed routing moved and rips up the nets that changed.
# packer_eco_route.tcl routes them in detail and keeps every other wire, and
# packer_eco_vt.tcl then mends what that route moved by threshold swaps and
# writes the routed database of the eco variant, whose finish and GDS stages
# run as usual.
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(PACKER_ECO_SOURCE)
read_db $source_dir/5_route.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $source_dir/6_final.spef

# Read the constraints themselves, not the routed stage's copy, so that the
# port budgets' reference registers are picked on the routed wires as
# sign-off picks them (run 27's copy kept a register picked at the clock
# tree stage, 16 ps from the routed mean). The parasitics are read again
# after them, so that the constraints' port loads are timed.
source $::env(PACKER_SCRIPTS)/packer_budget_reference.tcl
set ::clock_tree_built 1
read_sdc $::env(PACKER_SDC)
read_spef $source_dir/6_final.spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's extraction gave the same slews as the flow's on run 27's top,
# so the ECO acts on pins over 300 ps. Run 28 sized a driver whose pin read
# 280.4 ps, and its net came back from the ECO's route at 438 ps.
set_max_transition 300 [current_design]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Record each cell and the nets on its pins
set block [ord::get_db_block]
proc pin_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict lappend nets [[$iterm getNet] getName] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $nets
}
set before [pin_nets $block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# Size up the driver of each pin over the ECO's limit
# The resizer's own repair_design reads no extracted parasitics and, on
# incremental global routes, had not finished after 12 minutes, so the
# drivers are sized here directly. Drivers that are bank pins or ports stay.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PACKER_SCRIPTS)/packer_route_view.tcl
packer_route_view::enter
global_route -start_incremental
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set strong [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
set sized {}
set sized_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[dict exists $sized [get_full_name $cell]] || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master]} {
      continue
    }
    dict set sized [get_full_name $cell] $master
    dict set sized_nets [get_full_name [get_nets -of_objects $driver]] [get_full_name $driver]
    replace_cell $cell $strong
  }
}
puts "packer eco: [dict size $sized] drivers sized up to BUFx12f"
dict for {name master} $sized {
  puts "  $name was $master"
}

# Split the nets that stay over the limit with their driver at BUFx12f
# A net that crosses a bank row gets a BUFx12f at each end of its crossing,
# just outside the bank row, so that no piece of it is longer than the
# crossing itself. The global router takes the piece between them on M7 over
# the bank (packer_route_view.tcl). Nets on a bank pin or an output port stay
# as they are.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set long_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {$pin eq ""} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT] >= 0} {
    continue
  }
  set on_bank 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_bank 1
    }
  }
  if {!$on_bank} {
    dict set long_nets [$net getName] $name
  }
}
puts "packer eco: [dict size $long_nets] nets stay over the limit"

# A sized driver's net is routed again, since its pins moved, and run 27's
# came back longer than before: two such nets across a bank row reached 354
# and 321 ps in sign-off. So each sized driver's net that crosses a bank row
# is split there too.
dict for {name pin} $sized_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $long_nets $name] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set on_bank 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_bank 1
    }
  }
  if {!$on_bank} {
    dict set long_nets $name $pin
  }
}
puts "packer eco: [dict size $long_nets] nets to split where they cross a bank row, with the sized drivers' nets"
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_boxes [$inst getBBox]
  }
}

# Where a net's global route crosses the banks: the mean x of its guides over
# a bank and the lowest and highest y of those guides within the bank, dbu
proc bank_crossing {net bank_boxes} {
  set xs {}
  set low {}
  set high {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach bank $bank_boxes {
      if {[$box xMax] <= [$bank xMin] || [$box xMin] >= [$bank xMax]
          || [$box yMax] <= [$bank yMin] || [$box yMin] >= [$bank yMax]} {
        continue
      }
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend low [expr {max([$box yMin], [$bank yMin])}]
      lappend high [expr {min([$box yMax], [$bank yMax])}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# Where a net whose route runs in a channel between two banks passes their
# row: the driver's x and the row's lowest and highest y, dbu. Run 28 had ten
# such nets from the north strip to the spine, 225 um long each.
proc channel_crossing {net bank_boxes} {
  set ys {}
  set driver_x ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver_x $x
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {$driver_x eq "" || [llength $ys] < 2} {
    return {}
  }
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  foreach bank $bank_boxes {
    if {[$bank yMin] > $bottom && [$bank yMax] < $top} {
      return [list $driver_x [$bank yMin] [$bank yMax]]
    }
  }
  return {}
}

set micron [$block getDbUnitsPerMicron]
set split_count 0
set split_ports {}
dict for {name pin} $long_nets {
  set net [$block findNet $name]
  set crossing [bank_crossing $net $bank_boxes]
  if {$crossing eq ""} {
    set crossing [channel_crossing $net $bank_boxes]
  }
  if {$crossing eq ""} {
    puts "packer eco: $name at $pin crosses no bank"
    continue
  }
  lassign $crossing x low high
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    lassign [$driver getAvgXY] ok driver_x driver_y
  } else {
    # An input port drives the net (run 28: scan_in[23] on the south edge,
    # 242 um to its port buffer in the spine, 375 ps)
    set port_box [[lindex [$net getBTerms] 0] getBBox]
    set driver_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  }
  set ends [list [expr {$high + 1.5 * $micron}] [expr {$low - 1.5 * $micron}]]
  if {$driver_y < $low} {
    set ends [lreverse $ends]
  }

  # Only the loads beyond the row go behind the two buffers. Run 28's first
  # try put every load there, so a spine load of a net from the spine to the
  # north strip went up through the channel and back (-79 ps at SS).
  set far {}
  set near 0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] ok load_x load_y
    if {($driver_y < $low && $load_y > $high) || ($driver_y >= $low && $load_y < $low)} {
      lappend far $load
    } else {
      incr near
    }
  }
  if {[llength $far] == 0} {
    puts "packer eco: $name at $pin has no load beyond the bank row"
    continue
  }
  foreach y $ends side {a b} {
    set buffer_name eco_cross_${split_count}_$side
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    if {$buffer eq "" || $buffer eq "NULL"} {
      error "insert_buffer added no buffer for the far loads of $name"
    }
    if {$driver eq "" && $side eq "a"} {
      lappend split_ports [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]] \
        [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
  }
  puts [format "packer eco: %s at %s split at x %.1f, y %.1f and %.1f um, %d loads beyond and %d before" $name $pin \
    [expr {double($x) / $micron}] {*}[lmap y $ends {expr {double($y) / $micron}}] [llength $far] $near]
  incr split_count
}
puts "packer eco: $split_count nets split at their bank crossings"

# Mend the bank port budgets that the flat check on the routed base missed
# Its figures are the base's, so the budget ECO goes first, before the
# repair below adds its own delay cells, and that repair then sees what it
# added.
source $::env(PACKER_SCRIPTS)/packer_eco_budget.tcl
packer_eco_budget::mend $::env(PACKER_BUDGET_MISSES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair the hold and setup paths that detailed routing moved
# Routed clock and data wires differ from the global routes' estimate by up
# to 15 ps on the bank and ingress paths (run 20), so the last misses are
# repaired here on the extracted parasitics. Sign-off read hold 0.3 ps worse
# than the flow after a repair to 5 ps (run 20b: +4.7 ps at FF), and 3.4 ps
# worse on a flit register's scan path after a repair to 8 ps (run 27: +4.6
# ps against the flow's +8.0), so hold is repaired to 12 ps, for release
# 1.2's +5 ps at FF in sign-off. Release 1.2 asks for +10 ps of setup
# at SS in sign-off, and the route after this repair took up to 13 ps from
# it (run 26), so setup is repaired to 15 ps.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]

# Keep hold delay off a split input port's net and its crossing. Run 28's
# repair put an HB4xp67 at scan_in[23] into its first split buffer, 184 ps
# at SS once routed, and the port's path into bank 3 missed setup by 63 ps.
# Behind the second split buffer a delay cell drives a port buffer's small
# pin instead.
foreach net $split_ports {
  set_dont_touch $net
}
repair_timing -setup -hold -setup_margin 15 -hold_margin 12 -skip_pin_swap -skip_gate_cloning -verbose
foreach net $split_ports {
  unset_dont_touch $net
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Put a delay cell at each data pin that the repair left under its hold margin
# The repair can stop on an endpoint and leave it (RSZ-0064): run 27's left
# an input port's register at -12.6 ps with 237 ps of setup slack. Such a pin
# gets an HB4xp67 of its own, if its setup slack can pay for it, and the
# round repeats on the new estimate.
set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
  set misses {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold ne "INF" && $hold < 12 && [get_property $pin slack_max] > 60} {
      lappend misses $pin
    }
  }
  puts "packer eco: hold round $round, [llength $misses] data pins under 12 ps with setup to spare"
  if {[llength $misses] == 0} {
    break
  }
  foreach pin [lsort -unique $misses] {
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_$hold_cells -net_name eco_hold_${hold_cells}_net \
      -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]]
    incr hold_cells
  }
}
puts "packer eco: $hold_cells delay cells at data pins"
report_worst_slack -min -digits 1


# Legalise only the new and resized cells
# Every other cell is LOCKED for the legaliser, so that no routed neighbour
# moves and its nets keep their wires, then PLACED again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "packer eco: [llength $locked] unchanged cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Rip up every net whose pins changed or moved
set after [pin_nets $block]
set changed {}
dict for {name pins} $after {
  set touched [expr {![dict exists $before $name] || [lsort [dict get $before $name]] ne [lsort $pins]}]
  foreach pin $pins {
    if {$touched} {
      break
    }
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set now [$block findInst $inst]
    # Skip the banks, which never move and hold their routing view here
    if {[[$now getMaster] isBlock]} {
      continue
    }
    if {![dict exists $places $inst] || [dict get $places $inst] ne [list [$now getMaster] {*}[$now getLocation]]} {
      set touched 1
    }
  }
  if {$touched} {
    lappend changed $name
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "packer eco: [llength $changed] nets changed and ripped up"
global_route -end_incremental
packer_route_view::leave

# Every other wire is kept, and packer_eco_route.tcl routes in detail
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
