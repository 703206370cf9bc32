# Bank port budgets mended at the top's share of each path
#
# Sign-off times the top against the bank's timing views, which hold the
# bank's real port delays, so a top whose share of a bank path is over the
# budget (late) or under it (early) can still pass. The budget check reads
# each share in flat timing, where the bank's own port registers and clock
# tree are seen, and that check, run on the routed base with the flow's
# parasitics before this ECO (PACKER_BUDGET_MISSES, written by
# scripts/budget_check.tcl with BUDGET_MISSES set), gives each pin that
# misses, with the path's top endpoint and the top cells on its share.
#
# Here each miss is mended by the amount that the flat check found, plus a
# margin, measured as a change of the path's own delay in this session, at
# the corner of the miss:
#   early (the top's share too short): a delay cell at the top register's
#     data pin, the smallest that adds enough delay at every corner that
#     missed, and no larger than the register's setup slack allows;
#   late (the top's share too long): the top cells on the share, nearest the
#     bank pin first, each sized up or given a faster flavor where that
#     shortens the path and leaves hold through the cell and setup through
#     its driver above their margins, until the path has gained enough.
# What cannot be mended within those limits is logged and left.
#
# packer_eco.tcl calls it after its slew repairs and before its timing
# repair, so that the figures of the base still hold, the timing repair sees
# what was added, and new and resized cells are legalised and their nets
# routed with the rest of the ECO.

namespace eval packer_eco_budget {
  # Beyond each miss, for the flow's parasitics against sign-off's and for
  # the route that follows (run 33: flat early shares within a few ps of the
  # view's estimate of the same paths)
  variable margin 5.0
  variable setup_margin 15.0
  variable hold_margin 12.0
  variable delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  variable corners {SS slow FF fast}
  variable inserted 0
  variable sized 0
  variable left {}
}

# The misses of every list, keyed by side, bank, pin and endpoint, each with
# its worst slack at each corner and the top cells of its worst path
proc packer_eco_budget::read_misses {files} {
  variable corners
  set misses {}
  if {[llength $files] == 0} {
    error "packer budget: no miss list given"
  }
  foreach file $files {
    if {![file readable $file]} {
      error "packer budget: miss list $file is missing"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {![regexp {^# budget misses, (func|shift) mode at (SS|FF): ([0-9]+) pins$} [lindex $lines 0] -> mode corner count]} {
      error "packer budget: $file has no header line"
    }
    set read 0
    foreach line [lrange $lines 1 end] {
      if {[catch {llength $line} words] || $words != 7} {
        error "packer budget: unparsed line in $file: $line"
      }
      lassign $line side bank group pin slack endpoint cells
      if {$side ni {late early} || ![string is double -strict $slack]} {
        error "packer budget: unparsed line in $file: $line"
      }
      set key [list $side $bank $pin $endpoint]
      if {![dict exists $misses $key]} {
        dict set misses $key [dict create group $group cells $cells corners {} worst 0.0]
      }
      set entry [dict get $misses $key]
      if {![dict exists $entry corners $corner] || $slack < [dict get $entry corners $corner]} {
        dict set entry corners $corner $slack
      }
      if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry cells $cells
      }
      dict set misses $key $entry
      incr read
    }
    if {$read != $count} {
      error "packer budget: $file lists $read pins where its header says $count"
    }
    puts "packer budget: $count misses in $mode mode at $corner from $file"
  }
  return $misses
}

# A pin of the top by the flat check's name
proc packer_eco_budget::find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  }
  if {$pin eq ""} {
    error "packer budget: no pin $name in the top"
  }
  return $pin
}

# The arrival at the end of the worst path of a kind through a bank pin (and
# to an endpoint), at one of the session's corners, ps
proc packer_eco_budget::path_end {min_max through to corner} {
  if {$to eq ""} {
    set paths [find_timing_paths -path_delay $min_max -through $through -scenes $corner]
  } else {
    set paths [find_timing_paths -path_delay $min_max -through $through -to $to -scenes $corner]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  return [list [get_property [lindex $points end] arrival] [get_property $path slack]]
}

# Early: a delay cell at the top register's data pin
proc packer_eco_budget::mend_early {bank pin endpoint needed} {
  variable corners
  variable delay_cells
  variable setup_margin
  variable inserted
  variable left
  set through [find_pin $bank/$pin]
  set data [find_pin $endpoint]
  if {[get_property $data direction] ne "input"} {
    lappend left "$bank/$pin: endpoint $endpoint is no data pin"
    return
  }
  set before {}
  dict for {corner gap} $needed {
    set end [path_end min $through $data [dict get $corners $corner]]
    if {$end eq ""} {
      error "packer budget: no path through $bank/$pin to $endpoint at $corner"
    }
    dict set before $corner [lindex $end 0]
  }
  set setup_before [get_property $data slack_max]
  set name eco_budget_$inserted
  set location [[sta::sta_to_db_pin $data] getAvgXY]
  set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $data -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]]]
  if {$cell eq "" || $cell eq "NULL"} {
    error "packer budget: insert_buffer added no delay cell at $endpoint"
  }
  incr inserted

  # The smallest cell that gives every corner its gap, then the largest of
  # those up to it that keeps setup at the register above its margin
  set fits {}
  set chosen ""
  foreach master $delay_cells {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    set gains {}
    set enough 1
    dict for {corner gap} $needed {
      set end [path_end min $through $data [dict get $corners $corner]]
      set gain [expr {[lindex $end 0] - [dict get $before $corner]}]
      lappend gains "$corner +[format %.1f $gain]"
      if {$gain < $gap} {
        set enough 0
      }
    }
    set setup [get_property $data slack_max]
    if {$setup >= $setup_margin || $setup >= $setup_before} {
      lappend fits $master
      set chosen $master
      set chosen_gains $gains
      set chosen_setup $setup
      if {$enough} {
        break
      }
    } else {
      break
    }
  }
  if {$chosen eq ""} {
    remove_buffers $cell
    incr inserted -1
    lappend left [format "%s/%s to %s: no delay cell fits its setup slack of %.1f ps" $bank $pin $endpoint $setup_before]
    return
  }
  replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
  puts [format "packer budget: early %s/%s to %s: %s %s, gained %s ps, setup %.1f ps" $bank $pin $endpoint \
    [get_full_name $cell] $chosen \
    [join $chosen_gains ", "] $chosen_setup]
  if {!$enough} {
    lappend left "$bank/$pin to $endpoint: $chosen gives [join $chosen_gains {, }] ps of [dict values $needed]"
  }
}

# The stronger and faster masters to try for a cell, nearest first
proc packer_eco_budget::stronger {master} {
  set faster_vts [dict create R {L SL} L {SL} SL {}]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem vt]} {
    return {}
  }
  set vts [list $vt {*}[dict get $faster_vts $vt]]
  set stems [list $stem]
  foreach {family drives} {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f} INV {1 2 3 4 5 6 8 11 13}} {
    if {[regexp "^${family}x(\[0-9\]+f?)\$" $stem -> drive]} {
      set at [lsearch -exact $drives $drive]
      if {$at >= 0} {
        foreach next [lrange $drives [expr {$at + 1}] [expr {$at + 3}]] {
          lappend stems ${family}x$next
        }
      }
    }
  }
  set candidates {}
  foreach candidate_stem $stems {
    foreach candidate_vt $vts {
      set candidate ${candidate_stem}_ASAP7_75t_$candidate_vt
      if {$candidate eq $master} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {!$barred && [get_lib_cells -quiet */$candidate] ne ""} {
        lappend candidates $candidate
      }
    }
  }
  return $candidates
}

# Late: size up or speed up the top cells on the share
proc packer_eco_budget::mend_late {bank pin endpoint needed cells} {
  variable corners
  variable setup_margin
  variable hold_margin
  variable sized
  variable left
  set through [find_pin $bank/$pin]
  set corner SS
  if {![dict exists $needed SS]} {
    set corner [lindex [dict keys $needed] 0]
  }
  set gap [dict get $needed $corner]
  set session_corner [dict get $corners $corner]
  set start [path_end max $through "" $session_corner]
  if {$start eq ""} {
    error "packer budget: no path through $bank/$pin at $corner"
  }
  set start_slack [lindex $start 1]
  set gained 0.0
  set block [ord::get_db_block]
  foreach name $cells {
    if {$gained >= $gap} {
      break
    }
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      set cell [get_cells -quiet [string map {[ \[ ] \]} $name]]
    }
    if {$cell eq ""} {
      error "packer budget: no cell $name in the top"
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set drivers {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        lappend drivers $driver [get_property $driver slack_max]
      }
    }
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set hold_before [get_property $output slack_min]
    set best $master
    set best_slack [lindex [path_end max $through "" $session_corner] 1]
    set base_slack $best_slack
    foreach candidate [stronger $master] {
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      set slack [lindex [path_end max $through "" $session_corner] 1]
      set hold [get_property $output slack_min]
      set ok [expr {$slack > $best_slack && ($hold >= $hold_margin || $hold >= $hold_before)}]
      foreach {driver before} $drivers {
        set now [get_property $driver slack_max]
        if {$now < $setup_margin && $now < $before} {
          set ok 0
        }
      }
      if {$ok} {
        set best $candidate
        set best_slack $slack
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $master} {
      incr sized
      set gained [expr {$best_slack - $start_slack}]
      puts [format "packer budget: late %s/%s: %s %s -> %s, the path +%.1f ps, +%.1f ps in all" $bank $pin $name $master \
        $best [expr {$best_slack - $base_slack}] $gained]
    }
  }
  if {$gained < $gap} {
    lappend left [format "%s/%s: gained %.1f ps of %.1f ps at %s" $bank $pin $gained $gap $corner]
  }
}

# Mend every miss of the lists
proc packer_eco_budget::mend {files} {
  variable margin
  variable left
  variable inserted
  variable sized
  variable delay_cells
  # The platform's *xp* pattern bars the delay cells, which are picked here
  # by the delay that each adds
  foreach master $delay_cells {
    unset_dont_use [get_lib_cells $master]
  }
  set misses [read_misses $files]
  puts "packer budget: [dict size $misses] pin and endpoint pairs under their budgets"

  # An endpoint's gap at each corner is the largest of its misses there
  set early {}
  set late {}
  dict for {key entry} $misses {
    lassign $key side bank pin endpoint
    set needed {}
    dict for {corner slack} [dict get $entry corners] {
      dict set needed $corner [expr {-$slack + $margin}]
    }
    if {$side eq "early"} {
      # One delay cell for each register: the largest gap of each corner,
      # measured through the bank pin of the worst miss
      if {![dict exists $early $endpoint]} {
        dict set early $endpoint [list $bank $pin $needed [dict get $entry worst]]
      } else {
        lassign [dict get $early $endpoint] old_bank old_pin old_needed old_worst
        dict for {corner gap} $needed {
          if {![dict exists $old_needed $corner] || $gap > [dict get $old_needed $corner]} {
            dict set old_needed $corner $gap
          }
        }
        if {[dict get $entry worst] < $old_worst} {
          set old_bank $bank
          set old_pin $pin
          set old_worst [dict get $entry worst]
        }
        dict set early $endpoint [list $old_bank $old_pin $old_needed $old_worst]
      }
    } else {
      dict set late [list $bank $pin $endpoint] [list $needed [dict get $entry cells]]
    }
  }
  dict for {endpoint item} $early {
    lassign $item bank pin needed
    mend_early $bank $pin $endpoint $needed
  }
  dict for {target item} $late {
    lassign $item needed cells
    mend_late {*}$target $needed $cells
  }
  foreach master $delay_cells {
    set_dont_use [get_lib_cells $master]
  }
  puts "packer budget: $inserted delay cells inserted, $sized cells sized, [llength $left] misses left"
  foreach line $left {
    puts "  left: $line"
  }
}
