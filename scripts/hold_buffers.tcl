# Hold buffer count by path class

# Hold buffers are the repair's cells named hold*. Each is traced forward
# through buffers to the pins it feeds and backward to the pin that drives its
# chain, and counted once in the first class that matches:
#   input ports   the chain starts at a top-level input port
#   scan          it ends only at scan inputs (SI) or scan outputs
#   top to bank   it ends at a bank pin
#   ring          it ends at a register clocked by ring_clk
#   inside top    any other register input at the top
set database $::env(HOLD_ODB)
if {![file exists $database]} {
  puts "FAIL hold buffers: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Collect the pins at the end of a buffer chain
proc chain_ends {net depth} {
  set ends {}
  if {$net eq "NULL" || $depth > 64} {
    return $ends
  }
  foreach bterm [$net getBTerms] {
    lappend ends [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend ends {*}[chain_ends [output_net $inst] [expr {$depth + 1}]]
    } else {
      lappend ends [list pin $inst [[$iterm getMTerm] getName]]
    }
  }
  return $ends
}

# Find the start of a buffer chain
proc chain_start {net depth} {
  if {$net eq "NULL" || $depth > 64} {
    return none
  }
  if {[llength [$net getBTerms]] > 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        return [chain_start [input_net $inst] [expr {$depth + 1}]]
      }
      return cell
    }
  }
  return none
}

# Find the clock net of a register
proc clock_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        return [$net getName]
      }
    }
  }
  return ""
}

set ring_nets {}
foreach net [$block getNets] {
  if {[string match *ring_clk* [$net getName]]} {
    lappend ring_nets [$net getName]
  }
}

set classes {"input ports" scan "top to bank" ring "inside top"}
set count [dict create]
foreach class $classes {
  dict set count $class 0
}
set total 0
set unclassified 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set ends [chain_ends [output_net $inst] 0]
  set start [chain_start [input_net $inst] 0]
  set scan_only [expr {[llength $ends] > 0}]
  set to_bank 0
  set to_ring 0
  foreach end $ends {
    if {[lindex $end 0] eq "port"} {
      if {![string match scan_out* [lindex $end 1]]} {
        set scan_only 0
      }
      continue
    }
    set load [lindex $end 1]
    set pin [lindex $end 2]
    if {$pin ne "SI"} {
      set scan_only 0
    }
    if {[[$load getMaster] isBlock]} {
      set to_bank 1
    } elseif {[lsearch -exact $ring_nets [clock_of $load]] >= 0} {
      set to_ring 1
    }
  }
  if {$start eq "port" && !$scan_only} {
    set class "input ports"
  } elseif {$scan_only} {
    set class scan
  } elseif {$to_bank} {
    set class "top to bank"
  } elseif {$to_ring} {
    set class ring
  } elseif {[llength $ends] > 0} {
    set class "inside top"
  } else {
    incr unclassified
    continue
  }
  dict incr count $class
}

puts "hold buffers in $database: $total"
foreach class $classes {
  puts [format "  %-12s %6d" $class [dict get $count $class]]
}
if {$total == 0 || $unclassified > 0} {
  puts "FAIL hold buffers: $total found, $unclassified with no load"
  exit 1
}
puts "PASS hold buffers: $total classified"
