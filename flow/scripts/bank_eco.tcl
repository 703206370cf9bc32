# Bank timing ECO on the routed database

# Detailed routing lengthened the scoreboard's write path past the limit.
# The ECO repairs it against the extracted parasitics by threshold swaps
# alone, which keep every cell's footprint and pins, so no wire changes and
# the layout needs no routing. The result is written as the routed database
# of the eco variant, whose finish and GDS stages then run as usual.
# Resizing and buffering were tried first: the incremental detailed route
# then stopped on pins without an access point (DRT-1231) again and again.
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(BANK_ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $source_dir/6_final.spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record each cell's footprint
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getWidth] [$master getHeight]]
}

# Swap the cells on each path within the setup margin to SLVT, worst first
# repair_timing with threshold moves alone crashed here, so the swaps are
# made one path at a time, and the timing updates after each round.
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_SLACK_MARGIN)]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> stem] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $stem]
          || [regexp {^(clkbuf|clkload|delaybuf)} [get_full_name $cell]]} {
        continue
      }
      set fast [get_lib_cells -quiet */${stem}_ASAP7_75t_SL]
      if {$fast eq ""} {
        continue
      }
      replace_cell $cell [lindex $fast 0]
      incr count
    }
  }
  incr swapped $count
  puts "bank eco: round $round, [llength $paths] failing endpoints, $count cells swapped"
  if {$count == 0} {
    break
  }
}
puts "bank eco: $swapped cells swapped to SLVT"

# Stop if any cell was added, removed or changed its footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$master getWidth] [$master getHeight]]} {
    error "bank eco: $name was added or changed its footprint"
  }
  dict unset before $name
}
if {[dict size $before] > 0} {
  error "bank eco: [dict size $before] cells were removed"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
