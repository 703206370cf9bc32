# Clock insertion delay and skew

source [file join [file dirname [info script]] flat_design.tcl]

# Limits of the requirements
set insertion_limit 595.0
set skew_limit 100.0

# CLOCK_INSERTION_LIMIT gives one run another insertion limit, in ps
if {[info exists ::env(CLOCK_INSERTION_LIMIT)] && $::env(CLOCK_INSERTION_LIMIT) ne ""} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
  if {![string is double -strict $insertion_limit]} {
    report "insertion limit" 0 "CLOCK_INSERTION_LIMIT '$insertion_limit' is not a number"
    finish
  }
  puts "clock: insertion limit $insertion_limit ps, taken from CLOCK_INSERTION_LIMIT"
}

# Collect the sinks: every flop and every register-file clock pin
# Clock gates are tree cells, not sinks. Arrivals are late (derated) rising
# edges, the active edge of every sink, so skew compares like with like.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend sinks $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    lappend sinks $pin
  }
}
puts "clock: [llength $sinks] sinks"

foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin $sinks {
    set names [lmap object [get_property $pin clocks] {get_name $object}]
    if {$clock ni $names} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      report "$clock arrival" 0 "no arrival at [get_full_name $pin]"
      finish
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
  if {[llength $arrivals] == 0} {
    report "$clock sinks" 0 "no sink of $clock found"
    continue
  }

  # Report the whole clock, then the top and each bank
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  set skew [expr {$late - $early}]
  puts [format "clock: %s %d sinks, %.1f ps at %s to %.1f ps at %s" $clock [llength $sorted] \
    $early $early_pin $late $late_pin]
  foreach group [concat top $banks] {
    set values {}
    foreach item $sorted {
      set in_bank [regexp {^(bank\d+)/} [lindex $item 0] -> owner]
      if {($group eq "top" && !$in_bank) || ($in_bank && $owner eq $group)} {
        lappend values [lindex $item 1]
      }
    }
    if {[llength $values] > 0} {
      puts [format "clock: %s %-5s %5d sinks, %.1f to %.1f ps" $clock $group [llength $values] \
        [lindex $values 0] [lindex $values end]]
    }
  }
  report "$clock insertion" [expr {$late <= $insertion_limit}] \
    [format "%.1f ps at %s, limit %.0f ps, %s" $late $late_pin $insertion_limit $corner]
  report "$clock skew" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps, limit %.0f ps, %s" $skew $skew_limit $corner]
}
finish
