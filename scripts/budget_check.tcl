# Bank port budgets in the flat design

source [file join [file dirname [info script]] flat_design.tcl]

# Read the budgets at the flat design's own periods
set clk_period [get_property [get_clocks clk] period]
set ring_clk_period [get_property [get_clocks ring_clk] period]
set budget_file flow/constraints/bank_budgets.tcl
if {[info exists ::env(BUDGET_FILE)] && $::env(BUDGET_FILE) ne ""} {
  set budget_file $::env(BUDGET_FILE)
}
if {![file readable $budget_file]} {
  report inputs 0 "$budget_file is missing"
  finish
}
source $budget_file
fconfigure stdout -buffering line

# With BUDGET_MISSES set, every pin that misses its budget is also written
# there, one Tcl list a line, for the top's budget ECO (packer_eco_budget.tcl):
# side, bank, group, pin, slack (ps), the path's top-level endpoint pin, and
# the top cells on the top's share of the path, nearest the bank pin first.
# The file is written whole, even when nothing misses, so that a missing file
# tells of a run that stopped.
set misses_file ""
if {[info exists ::env(BUDGET_MISSES)] && $::env(BUDGET_MISSES) ne ""} {
  set misses_file $::env(BUDGET_MISSES)
}
set miss_lines {}
puts "budget: [dict size $bank_budgets] port groups from $budget_file"

# Take the late and early rising clock arrivals at every register and clock
# gate, as the clock insertion check does, before any path search. A search
# through the bank pins sets a filter, and the next arrival query that needs
# the whole design searches again and frees the paths that the script still
# holds.
set clock_arrivals {late {} early {}}
set gate_clock_pins [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] -filter "is_clock"]
foreach pin [concat [all_registers -clock_pins] $gate_clock_pins] {
  foreach {side property} {late arrival_max_rise early arrival_min_rise} {
    set arrival [get_property $pin $property]
    if {$arrival ne "" && [string is double $arrival]} {
      dict set clock_arrivals $side [get_full_name $pin] $arrival
    }
  }
}
puts "budget: clock arrivals at [dict size [dict get $clock_arrivals late]] register and clock gate pins"

proc clock_arrival {pin side} {
  global clock_arrivals
  if {$pin eq "" || ![dict exists $clock_arrivals $side [get_full_name $pin]]} {
    return ""
  }
  return [dict get $clock_arrivals $side [get_full_name $pin]]
}

proc slack_of {side share limit} {
  if {$side eq "late"} {
    return [expr {$limit - $share}]
  }
  return [expr {$share - $limit}]
}

# The top cells on the top's share of a path: those whose output pins come
# before the bank pin (an input) or after it (an output), nearest the bank pin
# first, without the bank's own cells. An input's list ends with its launch
# register, which the ECO leaves as it is.
proc top_cells {points point_index direction banks} {
  if {$direction eq "input"} {
    set side [lreverse [lrange $points 1 [expr {$point_index - 1}]]]
  } else {
    set side [lrange $points [expr {$point_index + 1}] end]
  }
  set cells {}
  foreach point $side {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set in_bank 0
    foreach bank $banks {
      if {[string first $bank/ $cell] == 0} {
        set in_bank 1
      }
    }
    if {!$in_bank && [lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

proc clock_pin_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $cell -filter "is_clock"] 0]
}

# Measure the top's share of one path through a bank pin
# Hierarchical pins have no timing node, so the top's share is read at the
# first cell pin inside the bank (inputs) or at the bank's driver (outputs).
# The short wire between that cell and the bank's pin is counted against the top.
# The early side follows the bank's own minimum delays: an input's counts from
# the early clock arrival at its port register, and an output's from the late
# arrival at its launch register, less the top register's hold time.
proc top_share {path point_index direction side} {
  set points [get_property $path points]
  set at_pin [get_property [lindex $points $point_index] arrival]
  if {$direction eq "input"} {
    set capture [clock_arrival [get_property $path endpoint_clock_pin] $side]
    if {$capture eq ""} {
      return ""
    }
    return [expr {$at_pin - $capture}]
  }
  set launch [clock_arrival [clock_pin_of [get_property $path startpoint]] late]
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin eq "" && [catch {get_property [$path target_clk_path] pin} capture_pin]} {
    set capture_pin ""
  }
  set capture [clock_arrival $capture_pin late]
  if {$launch eq "" || $capture eq ""} {
    return ""
  }
  set at_end [get_property [lindex $points end] arrival]
  set margin [sta::time_sta_ui [$path margin]]
  if {$side eq "early"} {
    set margin [expr {-$margin}]
  }
  return [expr {$at_end - $at_pin + $margin + $launch - $capture}]
}

# The late share must stay at or below the group's late figure, and the early
# share at or above its early figure
set results {}
foreach side {late early} {
  foreach bank $banks {
    puts ""
    puts "budget: $bank, $side side, $mode mode at $corner"
    puts [format "  %-14s %-9s %-4s %5s %6s %6s %6s %10s %10s %10s  %s" group clock dir pins timed const \
      unused "top (ps)" "budget" "slack" "worst pin"]
    set bank_failures 0
    set least ""
    dict for {group budget} $bank_budgets {
      set direction [dict get $budget direction]
      set limit [dict get $budget $side]
      set pins {}
      foreach pattern [dict get $budget ports] {
        lappend pins {*}[get_pins -quiet $bank/$pattern]
      }
      if {[llength $pins] == 0} {
        report "$bank $group" 0 "no pin of $bank matches [dict get $budget ports]"
        incr bank_failures
        continue
      }

      # Map each bank pin to the cell pins on its own net inside the bank
      set owner {}
      set constant {}
      set unused {}
      foreach pin $pins {
        set name [get_full_name $pin]
        set inside [get_nets -quiet $name]
        set cell_pins {}
        if {$inside ne ""} {
          foreach cell_pin [get_pins -quiet -of_objects $inside] {
            set pin_direction [get_property $cell_pin direction]
            if {($direction eq "input" && $pin_direction eq "input") || ($direction eq "output" && $pin_direction eq "output")} {
              lappend cell_pins $cell_pin
            }
          }
        }
        if {[llength $cell_pins] == 0} {
          dict set unused $name 1
        }
        foreach cell_pin $cell_pins {
          dict set owner [get_full_name $cell_pin] $name
          if {[sta::pin_sim_logic_value $cell_pin] in {0 1}} {
            dict set constant $name 1
          }
        }
        if {$direction eq "output"} {
          set loads 0
          foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
              if {[get_full_name $other] ne $name} {
                incr loads
              }
            }
          }
          if {$loads == 0} {
            dict set unused $name 1
          }
        }
      }

      # Take the worst path to each endpoint through the group's pins
      set path_delay [dict get {late max early min} $side]
      set paths [find_timing_paths -path_delay $path_delay -through $pins -group_path_count [expr {4 * [llength $pins]}] \
        -endpoint_path_count 4 -unique_paths_to_endpoint]
      set worst {}
      set worst_path {}
      set unmeasured {}
      foreach path $paths {
        set index 0
        set found -1
        foreach point [get_property $path points] {
          set point_name [get_full_name [get_property $point pin]]
          if {[dict exists $owner $point_name]} {
            set found $index
            break
          }
          incr index
        }
        if {$found < 0} {
          continue
        }
        set name [dict get $owner $point_name]
        set share [top_share $path $found $direction $side]
        if {$share eq ""} {
          lappend unmeasured [get_full_name [get_property $path endpoint]]
          continue
        }
        if {![dict exists $worst $name] || [slack_of $side $share 0] < [slack_of $side [dict get $worst $name] 0]} {
          dict set worst $name $share
          if {$misses_file ne ""} {
            set points [get_property $path points]
            dict set worst_path $name [list [get_full_name [get_property $path endpoint]] \
              [top_cells $points $found $direction $banks]]
          }
        }
      }

      # Judge the group on its worst pin
      set timed [dict size $worst]
      set tied 0
      set idle 0
      set missing {}
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $worst $name]} {
          continue
        }
        if {[dict exists $constant $name]} {
          incr tied
        } elseif {[dict exists $unused $name]} {
          incr idle
        } else {
          lappend missing [string range $name [string length $bank/] end]
        }
      }
      set clock [dict get $budget clock]
      set short [expr {$direction eq "input" ? "in" : "out"}]
      if {$timed == 0} {
        puts [format "  %-14s %-9s %-4s %5d %6d %6d %6d %10s %10.1f %10s  %s" $group $clock $short [llength $pins] \
          0 $tied $idle - $limit - [expr {[llength $missing] == 0 ? "not timed in $mode mode" : "no timed path"}]]
      } else {
        set top_pin ""
        set slack 1e30
        dict for {name share} $worst {
          if {[slack_of $side $share $limit] < $slack} {
            set slack [slack_of $side $share $limit]
            set largest $share
            set top_pin $name
          }
        }
        set short_pin [string range $top_pin [string length $bank/] end]
        if {$misses_file ne ""} {
          dict for {name share} $worst {
            set pin_slack [slack_of $side $share $limit]
            if {$pin_slack < 0} {
              lassign [dict get $worst_path $name] endpoint cells
              lappend miss_lines [list $side $bank $group [string range $name [string length $bank/] end] \
                [format %.2f $pin_slack] $endpoint $cells]
            }
          }
        }
        puts [format "  %-14s %-9s %-4s %5d %6d %6d %6d %10.1f %10.1f %10.1f  %s" $group $clock $short [llength $pins] \
          $timed $tied $idle $largest $limit $slack $short_pin]
        lappend results [list $bank $group $slack $largest $limit $short_pin $side]
        if {$least eq "" || $slack < [lindex $least 1]} {
          set least [list $group $slack]
        }
        if {$slack < 0} {
          report "$bank $group $side" 0 [format "top side %.1f ps at %s, %s the %s %.1f ps budget by %.1f ps" \
            $largest $short_pin [dict get {late over early under} $side] $side $limit [expr {-$slack}]]
          incr bank_failures
        }
      }
      if {[llength $missing] > 0} {
        report "$bank $group $side" 0 "[llength $missing] of [llength $pins] pins without a timed path, first [lrange $missing 0 2]"
        incr bank_failures
      }
      if {[llength $unmeasured] > 0} {
        report "$bank $group $side" 0 "[llength $unmeasured] paths without a register clock arrival, first [lrange $unmeasured 0 2]"
        incr bank_failures
      }
    }
    if {$bank_failures == 0} {
      if {$least eq ""} {
        report "$bank $side" 0 "no group was timed"
      } else {
        report "$bank $side" 1 [format "every group within its %s budget, least slack %.1f ps (%s)" $side \
          [lindex $least 1] [lindex $least 0]]
      }
    }
  }
}

if {$misses_file ne ""} {
  set channel [open $misses_file w]
  puts $channel "# budget misses, $mode mode at $corner: [llength $miss_lines] pins"
  foreach line $miss_lines {
    puts $channel $line
  }
  close $channel
  puts "budget: [llength $miss_lines] pins under their budgets written to $misses_file"
}

# List the groups nearest their budgets
puts ""
puts "budget: worst groups, $mode mode at $corner"
foreach item [lrange [lsort -real -index 2 $results] 0 9] {
  lassign $item bank group slack share limit pin side
  puts [format "  %-6s %-14s %-5s slack %8.1f ps, top side %7.1f against %7.1f ps at %s" $bank $group $side $slack \
    $share $limit $pin]
}
finish
