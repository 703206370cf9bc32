# The budget ECO's reader of miss lists: it takes a well-formed list and
# stops on each kind of bad one (no header, a count that does not match, an
# unparsed line, a missing file, no list at all)
source [file join [file dirname [info script]] .. flow scripts packer_eco_budget.tcl]

set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_budget_misses_[pid]]
file mkdir $work
proc write_list {name lines} {
  global work
  set channel [open $work/$name w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  return $work/$name
}

set good [write_list good.misses {
  "# budget misses, func mode at SS: 2 pins"
  {early bank6 word word_data[4] -16.10 u_flit/q_reg[388]/D u_gate/x}
  {late bank3 read read_line[4] -25.00 bank3/u/x/D {buf1 buf2 u_rel/reg}}
}]
set fast [write_list fast.misses {
  "# budget misses, shift mode at FF: 1 pins"
  {early bank6 word word_data[4] -6.10 u_flit/q_reg[388]/D {}}
}]
set bad_lists [list \
  [write_list header.misses {"budget misses"}] \
  [write_list count.misses {"# budget misses, func mode at FF: 3 pins" {early bank6 word word_data[4] -6.10 a/D {}}}] \
  [write_list line.misses {"# budget misses, func mode at FF: 1 pins" {early bank6 word}}] \
  [write_list side.misses {"# budget misses, func mode at FF: 1 pins" {both bank6 word word_data[4] -6.10 a/D {}}}] \
  $work/none.misses]

set passed 0
set failed 0
proc expect {name ok} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name"
  } else {
    incr failed
    puts "FAIL $name"
  }
}

set misses [packer_eco_budget::read_misses [list $good $fast]]
expect "two misses read" [expr {[dict size $misses] == 2}]
set early [dict get $misses [list early bank6 {word_data[4]} {u_flit/q_reg[388]/D}]]
expect "both corners kept" [expr {[dict get $early corners] eq {SS -16.10 FF -6.10}}]
expect "worst slack kept" [expr {[dict get $early worst] == -16.10}]
set late [dict get $misses [list late bank3 {read_line[4]} bank3/u/x/D]]
expect "cells kept in order" [expr {[dict get $late cells] eq {buf1 buf2 u_rel/reg}}]
foreach bad $bad_lists {
  expect "stops on [file tail $bad]" [catch {packer_eco_budget::read_misses [list $good $bad]}]
}
expect "stops on no list" [catch {packer_eco_budget::read_misses {}}]
file delete -force $work
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
