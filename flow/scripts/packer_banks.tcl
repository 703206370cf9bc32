# Bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Collect the eight banks by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bank"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  utl::error FLW 901 "expected 8 bank instances, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Derive the bank pitch and the row heights
# Bank origins stay on a 1.728 um grid in x, which holds the M3, M5 and M7
# tracks and the placement site in step between the bank and the top.
set grid_x 1.728
set grid_y 0.27
set pitch [expr {$grid_x * round(($bank_width + $::env(PACKER_BANK_GAP)) / $grid_x)}]
set row_width [expr {3 * $pitch + $bank_width}]
set west [expr {$grid_x * round(($die_width - $row_width) / 2 / $grid_x)}]
set south_y [expr {$grid_y * ceil($::env(PACKER_SOUTH_STRIP) / $grid_y)}]
set north_y [expr {$grid_y * floor(($die_height - $::env(PACKER_NORTH_STRIP) - $bank_height) / $grid_y)}]
set spine [expr {$north_y - $south_y - $bank_height}]
set gap [expr {$pitch - $bank_width}]
puts [format "Bank %.3f x %.3f um, pitch %.3f, gap %.3f, west strip %.3f, east strip %.3f, spine %.3f" \
  $bank_width $bank_height $pitch $gap $west [expr {$die_width - $west - $row_width}] $spine]
if {$gap > 12.0 || $spine < $::env(PACKER_SPINE) - 0.5} {
  utl::error FLW 902 "bank gap $gap or spine $spine out of range"
}

# Place the north row in R0 and the south row mirrored
# Banks 0 to 3 run west to east in the north row, banks 4 to 7 in the
# south row, so every spine edge faces the middle of the die.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west + $column * $pitch}]
  place_macro -macro_name [lindex $banks $column] -location [list $x $north_y] -orientation R0
  place_macro -macro_name [lindex $banks [expr {$column + 4}]] -location [list $x $south_y] -orientation MX
}

foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%s at %.3f %.3f %s" $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
