# Clock network slew of the top

source [file join [file dirname [info script]] check_common.tcl]

foreach variable {SLEW_CORNER SLEW_MODE SLEW_WORK FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    report inputs 0 "$variable is not set"
    finish
  }
}
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set work [file normalize $::env(SLEW_WORK)]
if {$corner ni {SS TT FF}} {
  report inputs 0 "SLEW_CORNER is $corner, not SS, TT or FF"
  finish
}
if {$mode ni {func shift}} {
  report inputs 0 "SLEW_MODE is $mode, not func or shift"
  finish
}
fconfigure stdout -buffering line
puts "slew: $mode mode at $corner"

# Take the limit from the top's constraints
# The flow mode of packer.sdc sets it for the tree builder and repair. The
# sign-off modes leave it out, so the check reads the line itself.
set sdc_path flow/constraints/packer.sdc
set sdc_text [read [set channel [open $sdc_path]]]
close $channel
if {![regexp {\n\s*set_max_transition -clock_path ([0-9.]+) \[all_clocks\]} $sdc_text -> limit]} {
  report inputs 0 "no set_max_transition -clock_path line in $sdc_path"
  finish
}
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set limit $::env(CLOCK_SLEW_LIMIT)
  puts "slew: limit taken from CLOCK_SLEW_LIMIT"
}
puts "slew: limit $limit ps on every pin of the clk and ring_clk networks"

# Load the top with the bank's timing view
read_cell_libraries $corner $work
read_liberty [required_file SLEW_BANK_LIB]
read_verilog [required_file FLAT_PACKER_NETLIST]
link_design packer
read_spef [required_file FLAT_PACKER_SPEF]
set ::clock_tree_built 1
set packer_mode $mode
source flow/constraints/packer_$mode.sdc
set_propagated_clock [all_clocks]

# Name a clock network pin's role
proc pin_role {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob -- $master {
    bank {return bank}
    fakeregfile* {return macro}
    ICG* {return gate}
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  switch -glob -- $master {
    BUF* - HB* - INV* {return buffer}
  }
  return other
}

# Read the slew at every pin that a clock reaches
set pins [get_pins -hierarchical *]
set rows {}
foreach pin $pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      report "[get_full_name $pin]" 0 "$property reads '$value'"
      finish
    }
    lappend slews $value
  }
  set slew [tcl::mathfunc::max {*}$slews]
  set role [pin_role $pin]
  foreach clock $clocks {
    lappend rows [list [get_name $clock] $role $slew [get_full_name $pin]]
  }
}

# Judge each clock's network
set banks [get_cells -quiet -filter "ref_name == bank" *]
foreach clock {clk ring_clk} {
  set members [lsort -real -decreasing -index 2 [lsearch -all -inline -exact -index 0 $rows $clock]]
  puts ""
  puts "slew: $clock, $mode mode at $corner, [llength $members] pins"
  puts [format "  %-9s %7s %10s  %s" role pins "worst (ps)" "worst pin"]
  foreach role {buffer gate other register macro bank} {
    set group [lsearch -all -inline -exact -index 1 $members $role]
    if {[llength $group] == 0} {
      continue
    }
    lassign [lindex $group 0] - - worst name
    puts [format "  %-9s %7d %10.1f  %s" $role [llength $group] $worst $name]
  }
  puts "  worst pins"
  foreach row [lrange $members 0 9] {
    lassign $row - role slew name
    puts [format "  %10.1f  %-9s %s" $slew $role $name]
  }

  # Every register and every bank clock pin must be seen
  set registers [llength [lsearch -all -exact -index 1 $members register]]
  set bank_pins [llength [lsearch -all -exact -index 1 $members bank]]
  if {$registers == 0 || $bank_pins != [llength $banks] || [llength $banks] != 8} {
    report "$clock network" 0 "$registers register clock pins and $bank_pins of [llength $banks] bank clock pins reached"
    continue
  }
  set over {}
  foreach row $members {
    if {[lindex $row 2] > $limit} {
      lappend over $row
    }
  }
  lassign [lindex $members 0] - role worst name
  if {[llength $over] > 0} {
    report "$clock slew" 0 [format "%d pins over %.1f ps, worst %.1f ps at %s (%s)" \
      [llength $over] $limit $worst $name $role]
  } else {
    report "$clock slew" 1 [format "%d pins within %.1f ps, worst %.1f ps at %s (%s)" \
      [llength $members] $limit $worst $name $role]
  }
}
puts ""
finish
