# Placed bank check

# Read the shared reporting procedures
source [file join [file dirname [info script]] check_common.tcl]

proc setting {settings name file} {
  if {![dict exists $settings $name]} {
    error "$name is not set in $file"
  }
  return [dict get $settings $name]
}

set odb_path [required_file CHECK_ODB]
set synth_path [required_file CHECK_SYNTH]
set bank_config_path [required_file CHECK_BANK_CONFIG]
set top_config_path [required_file CHECK_CONFIG]

if {[catch {
  set bank_settings [read_settings $bank_config_path]
  set top_settings [read_settings $top_config_path]

  # Check the routing layers of both levels
  puts "Checking settings"
  set bank_layer [setting $bank_settings MAX_ROUTING_LAYER $bank_config_path]
  report bank_routing_layer [expr {$bank_layer eq "M6"}] "bank MAX_ROUTING_LAYER $bank_layer, expected M6"
  set top_layer [setting $top_settings MAX_ROUTING_LAYER $top_config_path]
  report top_routing_layer [expr {$top_layer eq "M7"}] "top MAX_ROUTING_LAYER $top_layer, expected M7"

  # Check the top's channel and strip settings
  set gap [setting $top_settings PACKER_BANK_GAP $top_config_path]
  report top_bank_gap [expr {$gap > 0 && $gap <= 12}] "PACKER_BANK_GAP $gap um, at most 12"

  # Check the bank's starting utilization: synthesized cells over the core
  lassign [setting $bank_settings CORE_AREA $bank_config_path] x1 y1 x2 y2
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_path
  set synth_block [[$synth_db getChip] getBlock]
  set synth_dbu [$synth_block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
  }
  set utilization [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
  report bank_utilization [expr {abs($utilization - 53.0) <= 1.5}] \
    [format "%.1f%% (%.0f um2 in a %.2f x %.2f um core), expected 53 +- 1.5" $utilization $area [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  odb::dbDatabase_destroy $synth_db
} message]} {
  report settings 0 "stopped: $message"
}

puts "Reading $odb_path"
if {[catch {read_db $odb_path} message]} {
  report inputs 0 "cannot read $odb_path: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "bank"} {
  report inputs 0 "$odb_path holds no bank"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

if {[catch {
  # Check the register files: placed, inside the core, in the outer half, pins facing
  puts "Checking macros"
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  report macro_count [expr {[llength $macros] == 2}] "[llength $macros] macros, expected 2"
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set pin_sides {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    report macro_status_$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
    report macro_inside_$name $inside "[um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]]"
    report macro_outer_half_$name [expr {[$box yMin] >= $middle}] "lower edge at [um [$box yMin]], core middle at [um $middle]"

    # Find the side that holds the signal pins
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set east [llength [lmap x $xs {expr {$x > $centre ? 1 : [continue]}}]]
    lappend pin_sides [list [$box xMin] [expr {$east > [llength $xs] / 2 ? "east" : "west"}] $name]

    # Check the keep-out: no standard cell within a micron of the macro
    set keepout [expr {$dbu}]
    set intruders {}
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] eq "BLOCK"} continue
      set cell [$other getBBox]
      if {[$cell xMax] > [$box xMin] - $keepout && [$cell xMin] < [$box xMax] + $keepout &&
          [$cell yMax] > [$box yMin] - $keepout && [$cell yMin] < [$box yMax] + $keepout} {
        lappend intruders [$other getName]
      }
    }
    report macro_keepout_$name [expr {[llength $intruders] == 0}] \
      [expr {[llength $intruders] ? "[llength $intruders] cells within 1 um, such as [lrange $intruders 0 2]" : "no cell within 1 um"}]
  }
  if {[llength $pin_sides] == 2} {
    set pin_sides [lsort -integer -index 0 $pin_sides]
    lassign [lindex $pin_sides 0] west_x west_side west_name
    lassign [lindex $pin_sides 1] east_x east_side east_name
    report macro_pins_facing [expr {$west_side eq "east" && $east_side eq "west"}] \
      "$west_name pins $west_side, $east_name pins $east_side"
    set overlap [expr {[[[$block findInst $west_name] getBBox] xMax] > $east_x}]
    report macro_overlap [expr {!$overlap}] [expr {$overlap ? "macros overlap" : "no overlap"}]
  }

  # Check pin sides: spine interfaces south, outer interfaces north
  puts "Checking pins"
  proc side {box die} {
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    return $sides
  }
  foreach {pattern expected} {lane* south open_* south read_* south clk south word_* north done_window* north ring_in_* north ring_out_* north ring_clk north} {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
      if {$pattern in {clk ring_clk} && $name ne $pattern} continue
      incr count
      if {$expected ni [side [$bterm getBBox] $die] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend wrong $name
      }
    }
    report pins_$pattern [expr {$count > 0 && [llength $wrong] == 0}] \
      [expr {$count == 0 ? "no pins" : [llength $wrong] ? "[llength $wrong] of $count off the $expected edge: [lrange $wrong 0 4]" : "$count pins on the $expected edge"}]
  }

  # Check that no signal pin is above M6
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 6} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  report pin_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "above M6: [lrange [lsort -unique $high] 0 4]" : "signal pins on M6 and below"}]

  # Check that every supply pin is on a supply net
  check_supplies $block

  # Check legal placement of cells and macros
  set legal [expr {[catch {check_placement} placement_message] == 0}]
  report placement_legal $legal [expr {$legal ? "check_placement is clean" : $placement_message}]

  # Trace the scan chains from scan_in to scan_out
  puts "Checking scan chains"
  proc next_stop {net out_port} {
    set queue [list $net]
    set seen {}
    set stops {}
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} {
          lappend stops [list port ""]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend stops [list cell $inst]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    return $stops
  }
  proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 100} {incr step} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return "" }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} { return "" }
      set source [$driver getInst]
      set iterm [$source findITerm CLK]
      if {$iterm eq "NULL"} { set iterm [$source findITerm A] }
      if {$iterm eq "NULL"} { return "" }
    }
    return ""
  }
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} { incr chains }
  }
  report scan_ports [expr {$chains == 6}] "$chains scan inputs, expected 6"
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
  }
  set stitched 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set expected_clock [expr {$chain == 5 ? "ring_clk" : "clk"}]
    set length 0
    set clocks {}
    set problem ""
    while {$net ne "NULL"} {
      set stops [next_stop $net "scan_out\[$chain\]"]
      if {[llength $stops] != 1} {
        set problem "[llength $stops] next stages after [$net getName]"
        break
      }
      lassign [lindex $stops 0] kind inst
      if {$kind eq "port"} break
      incr length
      dict set clocks [clock_port $inst] 1
      set net [[$inst findITerm QN] getNet]
      if {$length > 5000} {
        set problem "no end after 5000 flops"
        break
      }
    }
    if {$problem eq ""} {
      set domain [dict keys $clocks]
      report chain_$chain [expr {$length > 0 && $length <= 1200 && $domain eq $expected_clock}] \
        "$length flops on [expr {$domain eq "" ? "no clock" : $domain}], at most 1200 on $expected_clock"
    } else {
      report chain_$chain 0 $problem
    }
    incr stitched $length
  }
  report scan_coverage [expr {$stitched == $flops}] "$stitched of $flops scan flops on a chain"
} message]} {
  report script 0 "stopped: $message"
}

finish
