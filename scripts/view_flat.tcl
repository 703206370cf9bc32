# Bank boundary, top view against flat

source scripts/check_common.tcl

set stage $::env(VIEW_STAGE)
set work [file normalize $::env(VIEW_WORK)]
set groups {
  lanes       {^lane[0-3]_(?!credit)}
  open        {^open_}
  read        {^read_}
  credits     {^lane[0-3]_credit$}
  done_window {^done_window}
  word        {^word_}
  ring_in     {^ring_in_}
  ring_out    {^ring_out_}
  scan        {^scan_(in|out)}
}

# Print the table from the four sessions
if {$stage eq "table"} {
  foreach {view corner} {top SS flat SS top FF flat FF} {
    set path $work/slack_${view}_$corner.tsv
    if {![file readable $path]} {
      report table 0 "$path is missing"
      finish
    }
    set channel [open $path]
    set number 0
    foreach line [split [string trim [read $channel]] "\n"] {
      incr number
      lassign [split $line "\t"] bank group value
      if {[llength [split $line "\t"]] != 4 || !([string is double -strict $value] || $value eq "none")} {
        report table 0 "$path line $number is not a slack row: $line"
        finish
      }
      set slack($view,$corner,$bank,$group) $value
    }
    close $channel
  }
  proc value {key} {
    global slack
    return [expr {[info exists slack($key)] ? $slack($key) : "missing"}]
  }
  proc difference {flat top} {
    if {![string is double -strict $flat] || ![string is double -strict $top]} {
      return "n/a"
    }
    return [format %.1f [expr {$flat - $top}]]
  }
  puts [format "%-6s %-12s %10s %10s %8s %10s %10s %8s" bank group \
    setup_top setup_flat diff hold_top hold_flat diff]
  set banks [lsort -unique [lmap key [array names slack top,SS,*] {lindex [split $key ,] 2}]]
  set rows {}
  foreach bank $banks {
    foreach {group -} $groups {
      set row [list $bank $group]
      foreach corner {SS FF} {
        set top [value top,$corner,$bank,$group]
        set flat [value flat,$corner,$bank,$group]
        lappend row $top $flat [difference $flat $top]
      }
      puts [format "%-6s %-12s %10s %10s %8s %10s %10s %8s" {*}$row]
      lappend rows $row
    }
  }

  # Write the list-table rows for the notes
  set channel [open $work/table_rows.rst w]
  foreach row $rows {
    puts $channel "   * - [join $row "\n     - "]"
  }
  close $channel

  # Judge each group of each placement
  # The view may read worse than flat timing, but not better by more than
  # the tolerance, setup at SS and hold at FF.
  set tolerance {setup 15.0 hold 5.0}
  if {[llength $banks] != 8} {
    report banks 0 "[llength $banks] banks in the table, not 8"
  }
  foreach row $rows {
    lassign $row bank group setup_top setup_flat - hold_top hold_flat -
    set ok 1
    set details {}
    foreach {check top flat} [list setup $setup_top $setup_flat hold $hold_top $hold_flat] {
      if {![string is double -strict $top] || ![string is double -strict $flat]} {
        set ok 0
        lappend details "$check has no timed path (view $top, flat $flat)"
        continue
      }
      set excess [expr {$top - $flat}]
      if {$excess > [dict get $tolerance $check]} {
        set ok 0
      }
      lappend details [format "%s view %.1f ps, flat %.1f ps, view less flat %+.1f ps (limit +%.0f)" \
        $check $top $flat $excess [dict get $tolerance $check]]
    }
    report "$bank $group" $ok [join $details "; "]
  }
  finish
}

set corner $::env(VIEW_CORNER)
puts "view_flat: $stage view at $corner, func mode"

# Load the flat design the way the flat checks do
if {$stage eq "flat"} {
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_MODE) func
  set ::env(FLAT_WORK) $work/flat_$corner
  source scripts/flat_design.tcl
}

# Load the top with the bank's Liberty view
# The standard cell list and the clock gate copy match the flat loader, so
# only the bank's model differs between the two sessions.
if {$stage eq "top"} {
  read_cell_libraries $corner $work/top_$corner
  read_liberty [required_file VIEW_BANK_LIB]
  read_verilog [required_file FLAT_PACKER_NETLIST]
  link_design packer
  read_spef [required_file FLAT_PACKER_SPEF]
  set banks [lsort [lmap cell [get_cells -filter "ref_name == bank" *] {get_full_name $cell}]]
  set ::clock_tree_built 1
  set packer_mode func
  source flow/constraints/packer_func.sdc
  set_propagated_clock [all_clocks]
}

if {[llength $banks] != 8} {
  puts "FAIL inputs: found [llength $banks] bank instances, not 8"
  exit 1
}

# Take the worst path through each pin group of each placement
# The check is picked only here because the constraints use a global "side".
set check [dict get {SS max FF min} $corner]
set output [open $::env(VIEW_WORK)/slack_${stage}_$corner.tsv w]
foreach bank $banks {
  set pins [get_pins $bank/*]
  foreach {group pattern} $groups {
    set members {}
    foreach pin $pins {
      set name [string range [get_full_name $pin] [string length $bank/] end]
      if {[regexp $pattern $name]} {
        lappend members $pin
      }
    }
    if {$members eq {}} {
      puts "FAIL pins: no $group pins on $bank"
      exit 1
    }
    set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1 -through $members]
    if {[llength $paths] == 0} {
      set slack none
      set detail "no constrained path"
    } else {
      set path [lindex $paths 0]
      set slack [format %.1f [get_property $path slack]]
      set detail "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    puts "view_flat: $bank $group [llength $members] pins, $check slack $slack ps ($detail)"
    puts $output [join [list $bank $group $slack $detail] "\t"]
    flush $output
  }
}
close $output
puts "view_flat: done"
exit 0
