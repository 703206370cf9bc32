# Pin placement

# Pins are placed by these regions after the first global placement, so
# that the order within each region follows the cells.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

proc ports {pattern} {
  get_ports -quiet $pattern
}

proc span {from to} {
  format "%.3f-%.3f" $from $to
}

# Place the clock pin at the southwest corner
place_pin -pin_name clk -layer M5 -location {6.0 0} -pin_size {0.024 0.6} -force_to_die_boundary

# Spread the ingress ports down the west edge, port 0 northmost
set section [expr {($die_height - 12.0) / 4}]
for {set port 0} {$port < 4} {incr port} {
  set top [expr {$die_height - 4.0 - $port * $section}]
  set_io_pin_constraint -pin_names [ports ingress${port}_*] \
    -region left:[span [expr {$top - $section + 1.0}] $top]
}

# Put line open and ring pins at the western end of the north edge
set_io_pin_constraint -pin_names [concat [ports open_*] [ports ring_in_*] [ports ring_out_*] [ports ring_clk]] \
  -region top:[span 2.0 40.0]

# Put release pins at the eastern end of the north edge
set_io_pin_constraint -pin_names [ports release_*] \
  -region top:[span [expr {$die_width - 30.0}] [expr {$die_width - 4.0}]]

# Split the egress word bits by bank row on the east edge
# Words of banks 0 to 3 arrive along the north strip, banks 4 to 7 along the south strip.
set middle [expr {$die_height / 2}]
set north_bits {}
set south_bits {}
for {set bit 0} {$bit < 512} {incr bit} {
  if {$bit < 256} {
    lappend north_bits [get_ports "egress_data\[$bit\]"]
  } else {
    lappend south_bits [get_ports "egress_data\[$bit\]"]
  }
}
set_io_pin_constraint -pin_names $north_bits -region right:[span [expr {$middle + 4.0}] [expr {$die_height - 4.0}]]
set_io_pin_constraint -pin_names $south_bits -region right:[span 4.0 [expr {$middle - 4.0}]]
set_io_pin_constraint -pin_names [concat [ports egress_valid] [ports egress_line*] [ports egress_credit]] \
  -region right:[span [expr {$middle - 4.0}] [expr {$middle + 4.0}]]

# Put resets, scan enable and the top's own chains on the south edge near the clock
set top_chains [expr {[llength [get_ports -quiet scan_in*]] - 48}]
set south_west {}
foreach name {rst_n ring_rst_n scan_en} {
  lappend south_west [get_ports $name]
}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend south_west [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set_io_pin_constraint -pin_names $south_west -region bottom:[span 12.0 30.0]

# Put each bank column's chains under that column
foreach column {0 1 2 3} {
  set box [[$block findInst bank[expr {$column + 4}]] getBBox]
  set chain_pins {}
  foreach bank [list $column [expr {$column + 4}]] {
    for {set chain 0} {$chain < 6} {incr chain} {
      set bit [expr {$top_chains + 6 * $bank + $chain}]
      lappend chain_pins [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
    }
  }
  set_io_pin_constraint -pin_names $chain_pins \
    -region bottom:[span [expr {double([$box xMin]) / $dbu + 20.0}] [expr {double([$box xMax]) / $dbu - 20.0}]]
}
