# Channels between banks

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Sort the banks of each row from west to east
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bank"} {
    dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
  }
}

# Keep cells and signal wires out of each channel
# The blockages let supply nets through (EXCEPTPGNET), so the grid stays whole.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
dict for {y banks} $rows {
  set banks [lsort -integer -index 0 $banks]
  for {set i 1} {$i < [llength $banks]} {incr i} {
    set west [[lindex $banks [expr {$i - 1}] 1] getBBox]
    set east [[lindex $banks $i 1] getBBox]
    set x1 [$west xMax]
    set x2 [$east xMin]
    set y1 [expr {max([$west yMin], [$east yMin])}]
    set y2 [expr {min([$west yMax], [$east yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    foreach name $signal_layers {
      set obstruction [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2]
      $obstruction setExceptPGNetsObstruction
    }
    puts [format "Channel %s to %s: %.3f um wide" \
      [[lindex $banks [expr {$i - 1}] 1] getName] [[lindex $banks $i 1] getName] \
      [expr {double($x2 - $x1) / [$block getDbUnitsPerMicron]}]]
  }
}
