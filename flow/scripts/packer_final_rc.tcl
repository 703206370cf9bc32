# Packer final report set-up

# Give M8 and M9 the resistance of the extraction rules, because the platform
# leaves it at zero and the grid analysis then stops
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename each net that shares its name with an instance, since the written
# netlist is Verilog, where one module cannot hold both. The clock trunk
# buffers and their output nets were given one name each.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "final: renamed $renamed nets that shared an instance name"
