# Packer floorplan and scan check

# Read the shared reporting procedures
source [file join [file dirname [info script]] check_common.tcl]

proc setting {settings name file} {
  if {![dict exists $settings $name]} {
    error "$name is not set in $file"
  }
  set value [dict get $settings $name]
  if {[string match {*$*} $value]} {
    error "$name in $file is not a plain value: $value"
  }
  return $value
}

# Read a localparam from the package
proc package_constant {path name} {
  set text [read [set channel [open $path]]]
  close $channel
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\[^;\]+);" $text -> value]} {
    error "$name is not in $path"
  }
  if {![string is integer -strict $value]} {
    error "$name in $path is not a plain number: $value"
  }
  return $value
}

set odb_path [required_file CHECK_ODB]
set config_path [required_file CHECK_CONFIG]
set bank_config_path [required_file CHECK_BANK_CONFIG]
set package_path [required_file CHECK_PACKAGE]
set bank_synth_path [required_file CHECK_BANK_SYNTH]

puts "Reading $odb_path"
if {[catch {read_db $odb_path} message]} {
  report inputs 0 "cannot read $odb_path: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report inputs 0 "$odb_path holds no design"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

if {[catch {
  set top_settings [read_settings $config_path]
  set bank_settings [read_settings $bank_config_path]
  set top_chains [package_constant $package_path TOP_SCAN_CHAINS]
  set bank_chains [package_constant $package_path BANK_SCAN_CHAINS]

  # Check the bank's starting utilization: its synthesized cells and macros
  # over the core that its settings give
  puts "Checking settings"
  if {[dict exists $bank_settings CORE_UTILIZATION]} {
    set utilization [setting $bank_settings CORE_UTILIZATION $bank_config_path]
    report bank_utilization [expr {$utilization == 53}] "CORE_UTILIZATION $utilization, expected 53"
  } else {
    lassign [setting $bank_settings CORE_AREA $bank_config_path] x1 y1 x2 y2
    set bank_db [odb::dbDatabase_create]
    odb::read_db $bank_db $bank_synth_path
    set bank_block [[$bank_db getChip] getBlock]
    set bank_dbu [$bank_block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$bank_block getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $bank_dbu / $bank_dbu}]
    }
    set utilization [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
    report bank_utilization [expr {abs($utilization - 53.0) <= 1.5}] \
      [format "%.1f%% (%.0f um2 in a %.2f x %.2f um core), expected 53 +- 1.5" $utilization $area [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    odb::dbDatabase_destroy $bank_db
  }

  # Check routing layers of both levels
  set top_layer [setting $top_settings MAX_ROUTING_LAYER $config_path]
  report top_routing_layer [expr {$top_layer eq "M7"}] "top MAX_ROUTING_LAYER $top_layer, expected M7"
  set bank_layer [setting $bank_settings MAX_ROUTING_LAYER $bank_config_path]
  report bank_routing_layer [expr {$bank_layer eq "M6"}] "bank MAX_ROUTING_LAYER $bank_layer, expected M6"

  # Collect the banks
  puts "Checking banks"
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bank"} {
      dict set banks [$inst getName] $inst
    }
  }
  report bank_count [expr {[dict size $banks] == 8}] "[dict size $banks] bank instances"
  if {[dict size $banks] != 8} {
    error "cannot check the floorplan without eight banks"
  }
  set master [[dict get $banks bank0] getMaster]

  # Check that the bank abstract stays below M7
  set high {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
          lappend high [$mterm getName]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
      lappend high "obstruction on [$layer getName]"
    }
  }
  report bank_abstract_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "above M6: [lsort -unique $high]" : "pins and obstructions on M6 and below"}]

  # Check rows, orientation and order
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach {row names orient} {north {bank0 bank1 bank2 bank3} R0 south {bank4 bank5 bank6 bank7} MX} {
    set last_x ""
    set ys {}
    foreach name $names {
      set inst [dict get $banks $name]
      set box [$inst getBBox]
      lappend ys [$box yMin]
      report orientation_$name [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], expected $orient"
      report status_$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
      set side_ok [expr {$row eq "north" ? [$box yMin] > $middle : [$box yMax] < $middle}]
      report row_$name $side_ok "[um [$box xMin]] [um [$box yMin]] in the $row row"
      if {$last_x ne ""} {
        report order_$name [expr {[$box xMin] > $last_x}] "west to east"
      }
      set last_x [$box xMin]
    }
    report row_$row [expr {[llength [lsort -unique $ys]] == 1}] "one row at y [lmap y [lsort -unique $ys] {um $y}]"
  }

  # Check that the spine-edge pins face the middle
  set spine_pins {}
  foreach mterm [$master getMTerms] {
    if {[regexp {^(lane|open_|read_)} [$mterm getName]]} {
      lappend spine_pins [$mterm getName]
    }
  }
  report spine_pins_found [expr {[llength $spine_pins] > 0}] "[llength $spine_pins] lane, open and read pins"
  dict for {name inst} $banks {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach pin $spine_pins {
      set iterm [$inst findITerm $pin]
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
    set centre [expr {$sum / $count}]
    set facing [expr {abs(($centre > $middle ? [$box yMin] : [$box yMax]) - $centre) < 1.0 * $dbu}]
    report spine_edge_$name $facing "spine pins at y [um $centre], bank [um [$box yMin]] to [um [$box yMax]]"
  }

  # Check the channels between banks
  puts "Checking channels"
  set blockages [$block getBlockages]
  set obstructions [$block getObstructions]
  foreach names {{bank0 bank1} {bank1 bank2} {bank2 bank3} {bank4 bank5} {bank5 bank6} {bank6 bank7}} {
    lassign $names west_name east_name
    set west [[dict get $banks $west_name] getBBox]
    set east [[dict get $banks $east_name] getBBox]
    set x1 [$west xMax]
    set x2 [$east xMin]
    set y1 [expr {max([$west yMin], [$east yMin])}]
    set y2 [expr {min([$west yMax], [$east yMax])}]
    set gap [expr {double($x2 - $x1) / $dbu}]
    report gap_${west_name}_$east_name [expr {$gap > 0.0 && $gap <= 12.0}] "[format %.3f $gap] um, at most 12"

    set covered 0
    foreach blockage $blockages {
      set box [$blockage getBBox]
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        set covered 1
      }
    }
    report placement_blockage_${west_name}_$east_name $covered "placement blockage over the channel"

    set layers {}
    foreach obstruction $obstructions {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $layers} {
        lappend missing $layer
      }
    }
    report routing_blockage_${west_name}_$east_name [expr {[llength $missing] == 0}] \
      [expr {[llength $missing] ? "no blockage on $missing" : "M1 to M7 blocked"}]
  }

  # Check pin sides per interface
  puts "Checking pins"
  set die_width [expr {[$die xMax] - [$die xMin]}]
  proc side {box die} {
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    return $sides
  }
  set rules {
    {ingress*} west {}
    {egress_*} east {}
    {open_*} north west
    {ring_in_*} north west
    {ring_out_*} north west
    {ring_clk} north {}
    {release_*} north east
    {clk} south corner
    {rst_n} south {}
    {ring_rst_n} south {}
    {scan_*} south {}
  }
  foreach {pattern expected part} $rules {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
      if {$pattern eq "ring_clk" || $pattern eq "clk"} {
        if {$name ne $pattern} continue
      }
      incr count
      set box [$bterm getBBox]
      set ok [expr {$expected in [side $box $die]}]
      set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
      if {$part eq "west"} { set ok [expr {$ok && $x < $die_width / 4}] }
      if {$part eq "east"} { set ok [expr {$ok && $x > 3 * $die_width / 4}] }
      if {$part eq "corner"} { set ok [expr {$ok && $x < 30 * $dbu}] }
      if {!$ok || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend wrong $name
      }
    }
    set where [string trim "$expected $part"]
    report pins_$pattern [expr {$count > 0 && [llength $wrong] == 0}] \
      [expr {$count == 0 ? "no pins" : [llength $wrong] ? "[llength $wrong] of $count off the $where edge: [lrange $wrong 0 4]" : "$count pins on the $where edge"}]
  }

  # Check that no pin or wire of the top is above M7
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high [$net getName]
      }
    }
  }
  report top_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "above M7: [lrange [lsort -unique $high] 0 4]" : "signal pins and wires on M7 and below"}]

  # Check that every supply pin is on a supply net
  check_supplies $block

  # Trace the scan chains
  puts "Checking scan chains"
  proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }
  proc single_output {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
  }
  proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
  }

  # Follow a net through buffers to the next scan input or output port
  proc next_stops {net out_port} {
    set stops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} {
          lappend stops [list port $bterm]
        }
      }
      foreach iterm [sinks $current] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] getName] eq "bank" && [string match scan_in* $pin])} {
          lappend stops [list cell $iterm]
        } elseif {[is_repeater $inst]} {
          set output [single_output $inst]
          if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    return $stops
  }

  # Find the clock port behind a clock pin
  proc clock_root {iterm} {
    for {set step 0} {$step < 100} {incr step} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} { return "" }
      set inst [$driver getInst]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm A]
      }
      if {$iterm eq "NULL"} { return "" }
    }
    return ""
  }

  set total [expr {$top_chains + 8 * $bank_chains}]
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      incr ports
    }
  }
  report scan_ports [expr {$ports == $total}] "$ports scan inputs, expected $total"

  for {set chain 0} {$chain < $total} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port "scan_out\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      report chain_$chain 0 "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set domains {}
    set problem ""
    set bank_stop ""
    while {1} {
      set stops [next_stops $net $out_port]
      if {[llength $stops] != 1} {
        set problem "[llength $stops] next stages after [$net getName]"
        break
      }
      lassign [lindex $stops 0] kind object
      if {$kind eq "port"} break
      set inst [$object getInst]
      if {[[$inst getMaster] getName] eq "bank"} {
        set bank_stop "[$inst getName]/[[$object getMTerm] getName]"
        set output [$inst findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
      } else {
        incr length
        dict set domains [clock_root [$inst findITerm CLK]] 1
        set output [single_output $inst]
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        set problem "chain stops at [$inst getName]"
        break
      }
      set net [$output getNet]
      if {$length > 5000} {
        set problem "no end after 5000 flops"
        break
      }
    }
    if {$problem ne ""} {
      report chain_$chain 0 $problem
    } elseif {$chain < $top_chains} {
      set domain_list [dict keys $domains]
      report chain_$chain [expr {$length > 0 && $length <= 1200 && [llength $domain_list] == 1 && [lindex $domain_list 0] ne ""}] \
        "$length flops on [expr {[llength $domain_list] ? $domain_list : {no clock}}]"
    } else {
      set bank [expr {($chain - $top_chains) / $bank_chains}]
      set index [expr {($chain - $top_chains) % $bank_chains}]
      set expected "bank$bank/scan_in\[$index\]"
      report chain_$chain [expr {$length == 0 && $bank_stop eq $expected}] \
        "through $bank_stop, expected $expected"
    }
  }
} message]} {
  report script 0 "stopped: $message"
}

finish
