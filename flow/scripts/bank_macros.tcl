# Register-file placement

# The two register files sit against the outer (north) edge with their pin
# edges facing each other across a logic channel of MACRO_CHANNEL um. The pins
# are on the left edge of the LEF, so the west macro is mirrored (MY).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
  error "bank macros: expected two fakeregfile_128x64, found [llength $macros]"
}

# Place the pair about the core centre line, flush with the north core edge
set master [[lindex $macros 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set top [expr {[$core yMax] / double($dbu) - $height}]
set channel $::env(MACRO_CHANNEL)

set west_x [expr {$centre - $channel / 2.0 - $width}]
set east_x [expr {$centre + $channel / 2.0}]
place_macro -macro_name [[lindex $macros 0] getName] -location [list $west_x $top] -orientation MY
place_macro -macro_name [[lindex $macros 1] getName] -location [list $east_x $top] -orientation R0

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "bank macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
