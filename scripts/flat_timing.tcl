# Flat setup and hold

source [file join [file dirname [info script]] flat_design.tcl]

# Fail on nets that the parasitics leave out
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  report annotation 0 "no count of unannotated drivers in: $annotation"
  finish
}
report annotation [expr {$unannotated == 0}] "$unannotated drivers without parasitics"

# Take the worst slack of each check over the whole design
proc slack_ps {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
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

# Take the boundary paths of each bank placement, so that one set of budgets
# is seen to hold at every copy
foreach bank $banks {
  set boundary [get_pins $bank/*]
  set setup [slack_ps max -through $boundary]
  set hold [slack_ps min -through $boundary]
  puts "flat: $bank boundary setup $setup ps, hold $hold ps"
  report "$bank boundary" [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}] \
    "setup $setup ps, hold $hold ps"
}

# Keep the worst paths
set report $work/flat_${mode}_${corner}.rpt
sta::redirect_file_begin $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts "flat: worst paths in $report"
finish
