# Bank pin sides

# The spine edge is south in the bank's own frame: lanes, line open, read,
# credits, clk, the core reset and the core scan chains. The outer edge is
# north: word, window, ring, ring_clk, the ring reset and the ring scan chain.
set spine_pins {}
set outer_pins {}
foreach term [[ord::get_db_block] getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(word_|done_window|ring_|scan_(in|out)\[5\])} $name]} {
    lappend outer_pins $name
  } else {
    lappend spine_pins $name
  }
}
puts "bank pins: [llength $spine_pins] on the spine edge, [llength $outer_pins] on the outer edge"

# Put each clock pin at the middle of its edge, on an M5 track (offset 0.012, pitch 0.048)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {0.012 + 0.048 * round((([$die xMin] + [$die xMax]) / 2.0 / $dbu - 0.012) / 0.048)}]
set bottom [expr {[$die yMin] / double($dbu) + 0.042}]
set top [expr {[$die yMax] / double($dbu) - 0.042}]
place_pin -pin_name clk -layer M5 -location [list $middle $bottom] -pin_size {0.024 0.084}
place_pin -pin_name ring_clk -layer M5 -location [list $middle $top] -pin_size {0.024 0.084}

# Keep other pins 0.5 um clear of the clock pins, which the pin placer does not see as neighbours
set clear [format "%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set ::env(PLACE_PINS_ARGS) "-exclude bottom:$clear -exclude top:$clear"

# Keep the rest on their edges
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $spine_pins clk] -region bottom:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $outer_pins ring_clk] -region top:*
