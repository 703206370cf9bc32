# Flat setup and hold

source [file join [file dirname [info script]] flat_design.tcl]

# Fail on nets that the parasitics leave out
# The tree builder's dummy loads and some tie cells drive no load, so they
# count only where their net reaches another pin.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  report annotation 0 "no count of unannotated drivers in: [string range $annotation 0 200]"
  finish
}
set unannotated $partial
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
report annotation [expr {$unannotated == 0}] \
  "$unannotated drivers with loads but without parasitics ($listed listed, the rest drive no load)"

# Take the worst slack of each check between registers
# Paths from and to the top's ports are left to the top's sign-off run. Their
# budgets count from the register nearest the mean clock arrival, and here
# that mean would take in every bank register as well as the top's.
# Clock gates count as endpoints, for the checks on their enables.
set registers [all_registers]
set endpoints [concat $registers [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]]
puts "flat: [llength $registers] registers, [expr {[llength $endpoints] - [llength $registers]}] clock gates"
proc slack_ps {side args} {
  global registers endpoints
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 \
    -from $registers -to $endpoints {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.1f [expr {[get_property [lindex $paths 0] slack]}]]
}
set setup [slack_ps max]
set hold [slack_ps min]
foreach {check value} [list setup $setup hold $hold] {
  if {$value eq ""} {
    report $check 0 "no constrained path found"
  } else {
    report $check [expr {$value >= 0}] "worst slack $value ps, $mode mode, $corner"
  }
}
set negative [sta::format_time [sta::total_negative_slack_cmd max] 1]
puts "flat: setup TNS $negative ps"

set failing {}

# Take the boundary paths of each bank placement, so that one set of budgets
# is seen to hold at every copy
foreach bank $banks {
  set boundary [get_pins $bank/*]
  set setup [slack_ps max -through $boundary]
  set hold [slack_ps min -through $boundary]
  puts "flat: $bank boundary setup $setup ps, hold $hold ps"
  if {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0} {
    lappend failing $bank
  }
  report "$bank boundary" [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}] \
    "setup $setup ps, hold $hold ps"
}

# Keep the worst paths, and the worst boundary paths of each failing bank
set report $work/flat_${mode}_${corner}.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -from $registers -to $endpoints -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -from $registers -to $endpoints -group_path_count 5 -fields {slew cap fanout} -digits 1
foreach bank $failing {
  foreach side {max min} {
    report_checks -path_delay $side -from $registers -to $endpoints -through [get_pins $bank/*] \
      -fields {slew cap fanout} -digits 1
  }
}
sta::redirect_file_end
puts "flat: worst paths in $report"
finish
