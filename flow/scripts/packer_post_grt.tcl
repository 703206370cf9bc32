# Packer timing repair after global routing

# Repair setup and hold on the global routes, then route the changed nets
# again. The flow's own repair step, which also repairs slew here, spent over
# 90 minutes on 340 nets of the top, each insertion legalized on its own, so
# it is skipped. Slew was repaired to 270 ps after placement and the tree,
# 50 ps under sign-off's limit, to leave room for the routed wires.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing_helper

# Pad hold at scan inputs across clock gates to a wider margin
# Detailed routing took up to 27 ps of hold from scan paths in run 12 where
# the launching and capturing flops sit under different clock gates, or the
# chain starts at a port, since the global routes' estimate of the two clock
# branches was off. Such scan inputs keep 30 ps. Each gets a buffer beside
# it, if it has setup slack to spare, and the round repeats on new estimates.
# Paths behind bank outputs keep the flow's margin, since the bank's views
# agree with flat timing there.
set scan_hold_margin 30
set pad_setup_floor 60
set block [ord::get_db_block]

# Name the clock gate above a clock pin, or root for the clock port
proc clock_source {iterm} {
  global clock_sources
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source root
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set source [$inst getName]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set source [clock_source $input]
          break
        }
      }
    }
  }
  set clock_sources($net) $source
  return $source
}

# Find the flop or port that drives a data pin, through buffers
proc data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return port
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return port
}

set scan_inputs {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set launch [data_source $si]
  if {$launch ne "port"} {
    set launch_clock [$launch findITerm CLK]
    if {$launch_clock ne "NULL" && [clock_source $launch_clock] eq [clock_source [$inst findITerm CLK]]} {
      continue
    }
  }
  lappend scan_inputs [get_pins [string map {[ \[ ] \]} [$inst getName]/SI]]
}

puts "hold padding: [llength $scan_inputs] scan inputs across clock gates or from ports"

set pad_count 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  set pads {}
  set skipped 0
  foreach pin $scan_inputs {
    if {[get_property $pin slack_min] >= $scan_hold_margin} {
      continue
    }
    if {[get_property $pin slack_max] < $pad_setup_floor} {
      incr skipped
      continue
    }
    lappend pads $pin
  }
  puts "hold padding: round $round, [llength $pads] endpoints under their margin, $skipped without setup slack"
  if {[llength $pads] == 0} {
    break
  }
  foreach pin $pads {
    while {[$block findInst hold_pad_$pad_count] ne "NULL"} {
      incr pad_count
    }
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name hold_pad_$pad_count -net_name hold_pad_${pad_count}_net \
      -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]]
    incr pad_count
  }
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Report what detailed routing starts from
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Give the banks their own abstract back before the database is written
packer_route_view::leave
