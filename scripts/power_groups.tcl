# Top power by group

set signoff build/signoff/packer
set database $signoff/layout/final.odb
if {[info exists ::env(POWER_ODB)]} {
  set database $::env(POWER_ODB)
}
set table_file $signoff/power/instances.tsv
if {[info exists ::env(POWER_TABLE)]} {
  set table_file $::env(POWER_TABLE)
}
foreach path [list $database $table_file] {
  if {![file readable $path]} {
    puts "FAIL power groups: no file $path"
    exit 1
  }
}

# Read the layout
puts "power groups: reading $database"
read_db $database
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
puts "power groups: [dict size $instances] instances in the layout"

# Read the power table
# The table names instances without the escapes of the database, in watts.
puts "power groups: reading $table_file"
set channel [open $table_file]
set header [gets $channel]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  puts "FAIL power groups: unexpected header in $table_file: $header"
  exit 1
}
set power {}
set line_number 1
set errors 0
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    puts "  unparsed line $line_number: $line"
    incr errors
    continue
  }
  lassign $fields name cell internal switching leakage total
  set numeric 1
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      set numeric 0
    }
  }
  if {!$numeric || abs($internal + $switching + $leakage - $total) > 1e-12 + 1e-6 * abs($total)} {
    puts "  unparsed line $line_number: $line"
    incr errors
    continue
  }
  if {![dict exists $instances $name]} {
    puts "  line $line_number: instance $name is not in the layout"
    incr errors
    continue
  }
  if {[dict exists $power $name]} {
    puts "  line $line_number: instance $name appears twice"
    incr errors
    continue
  }
  set master [[[dict get $instances $name] getMaster] getName]
  if {$master ne $cell} {
    puts "  line $line_number: instance $name is $cell in the table and $master in the layout"
    incr errors
    continue
  }
  dict set power $name [list $internal $switching $leakage $total]
}
close $channel
set missing 0
dict for {name inst} $instances {
  if {![dict exists $power $name]} {
    if {[incr missing] <= 10} {
      puts "  instance $name has no row in the table"
    }
    incr errors
  }
}
if {$errors > 0} {
  puts "FAIL power groups: $errors table lines or instances do not match ($missing instances without a row)"
  exit 1
}
puts "power groups: [dict size $power] rows, all matched"

# Classify the masters
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

proc is_physical {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"}]
}

# Trace both clocks from their ports through buffers, inverters and gates
# A cell is in the clock network when its input sits on the traced tree and
# its output reaches a clock pin. A cell with no output net is a dummy load
# of the tree builder and counts as well.
set traced {}
set clock_data {}
set frontier {}
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL power groups: no clock port $clock"
    exit 1
  }
  lappend frontier [$port getNet]
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $traced $inst]} {
        continue
      }
      if {[is_buffer $inst] || ([is_gate $inst] && [is_clock_pin $iterm])} {
        dict set traced $inst [output_net $inst]
        if {[output_net $inst] ne "NULL"} {
          lappend next [output_net $inst]
        }
      } elseif {![is_clock_pin $iterm]} {
        dict set clock_data "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  set frontier $next
}

proc reaches_clock_pin {inst} {
  global traced reach
  if {[info exists reach($inst)]} {
    return $reach($inst)
  }
  set reach($inst) 0
  set net [dict get $traced $inst]
  if {$net eq "NULL"} {
    set reach($inst) load
    return load
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $traced $load]} {
      if {[reaches_clock_pin $load] ne "0"} {
        set reach($inst) 1
      }
    } elseif {[is_clock_pin $iterm]} {
      set reach($inst) 1
    }
  }
  return $reach($inst)
}

set clock_cells {}
dict for {inst net} $traced {
  if {[reaches_clock_pin $inst] ne "0"} {
    dict set clock_cells $inst 1
  }
}
puts "power groups: [dict size $traced] cells on the clock trees, [dict size $clock_cells] of them reach clock pins or are dummy loads"
if {[dict size $clock_data] > 0} {
  puts "power groups: clock nets also reach [dict size $clock_data] data pins: [lrange [lsort [dict keys $clock_data]] 0 9]"
}

# Name the clock cells by the tree scripts' names
proc clock_part {inst} {
  set name [$inst getName]
  if {[is_gate $inst]} {
    return "clock gates"
  }
  if {[regexp {^clkbuf_} $name]} {
    return "leaf buffers"
  }
  if {[regexp {^clkload[0-9]+$} $name]} {
    return "leaf dummy loads"
  }
  if {[regexp {_delay_[0-9]+$} $name]} {
    return "padding stages"
  }
  if {[regexp {_tap_[0-9]+$} $name]} {
    return taps
  }
  if {[regexp {^(clk|ring_clk)_(root|register_root|express_[0-9]+|register_[0-9]+)$} $name]
      || [regexp {_gated_[0-9]+$} $name]} {
    return trunks
  }
  return ""
}

# Find the buffers at the ports
# Port buffers are the flow's input and output buffers, by name. Hold buffers
# may sit between a port and its buffer, so the check of their wiring passes
# through them both ways.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc port_side {inst} {
  if {![is_buffer $inst]} {
    return 0
  }
  set net [input_net $inst]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match hold* [$driver getName]] || ![is_buffer $driver]} {
      break
    }
    set net [input_net $driver]
  }
  set nets [list [output_net $inst]]
  for {set depth 0} {[llength $nets] > 0 && $depth < 64} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match hold* [$load getName]] && [is_buffer $load]} {
          lappend next [output_net $load]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Sort every instance into one group
set clock_parts {trunks taps "padding stages" "clock gates" "leaf buffers" "leaf dummy loads"}
set groups [list "clock network" registers "combinational logic" "hold buffers" "port buffers" "physical cells"]
foreach group [concat $groups $clock_parts banks] {
  dict set sums $group [list 0 0.0 0.0 0.0 0.0]
}
set disagree 0
set untyped 0
set port_differs {}
dict for {name values} $power {
  set inst [dict get $instances $name]
  set part [clock_part $inst]
  set connected [dict exists $clock_cells $inst]
  set signal_clock [expr {[output_net $inst] ne "NULL" && [[output_net $inst] getSigType] eq "CLOCK"}]
  if {$connected && [output_net $inst] ne "NULL" && !$signal_clock} {
    incr untyped
  }
  if {($part ne "") != $connected} {
    puts [format "  clock rule differs: %-50s %-26s name %s, connectivity %s, net type %s" $name \
      [[$inst getMaster] getName] [expr {$part eq "" ? "no" : $part}] [expr {$connected ? "yes" : "no"}] \
      [expr {$signal_clock ? "CLOCK" : "SIGNAL"}]]
    incr disagree
  }
  set named_port [regexp {^(input|output)[0-9]+$} $name]
  set at_port [port_side $inst]
  if {[[$inst getMaster] isBlock]} {
    set group banks
  } elseif {$connected} {
    set group "clock network"
    if {$part eq ""} {
      set part "leaf buffers"
    }
  } elseif {[string match hold* $name]} {
    set group "hold buffers"
  } elseif {$named_port} {
    set group "port buffers"
  } elseif {[is_register $inst]} {
    set group registers
  } elseif {[is_physical $inst]} {
    set group "physical cells"
  } else {
    set group "combinational logic"
  }
  if {!$connected && ![string match hold* $name] && $named_port != $at_port} {
    dict lappend port_differs "[regsub {[0-9]+$} $name {}]* [expr {$named_port ? "named, not at a port" : "at a port, not named"}]" $name
  }
  set keys [list $group]
  if {$group eq "clock network"} {
    lappend keys $part
  }
  foreach key $keys {
    set sum [dict get $sums $key]
    set sum [list [expr {[lindex $sum 0] + 1}] {*}[lmap old [lrange $sum 1 end] value $values {expr {$old + $value}}]]
    dict set sums $key $sum
  }
}
puts "power groups: $disagree cells where the clock name rule and connectivity differ"
puts "power groups: $untyped clock cells drive a net not typed CLOCK in the database"
dict for {key names} $port_differs {
  puts [format "  port rule differs: %-40s %5d cells, such as %s" $key [llength $names] [lrange [lsort -dictionary $names] 0 2]]
}

# Print the table in mW
set table_total 0.0
dict for {name values} $power {
  set table_total [expr {$table_total + [lindex $values 3]}]
}
set bank_total [expr {[lindex [dict get $sums banks] 4]}]
set own_total 0.0
set line [string repeat - 88]
puts "\nTop's own power at TT on the workload, from $table_file"
puts [format "%-30s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage "total mW" share]
puts $line
foreach group $groups {
  lassign [dict get $sums $group] count internal switching leakage total
  set own_total [expr {$own_total + $total}]
}
foreach group $groups {
  lassign [dict get $sums $group] count internal switching leakage total
  puts [format "%-30s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $group $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $total / $own_total}]]
  if {$group eq "clock network"} {
    foreach part $clock_parts {
      lassign [dict get $sums $part] count internal switching leakage total
      puts [format "  %-28s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $part $count [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $total / $own_total}]]
    }
  }
}
puts $line
puts [format "%-30s %7d %43.3f" "top's own total" [expr {[dict size $power] - [lindex [dict get $sums banks] 0]}] [expr {$own_total * 1e3}]]
lassign [dict get $sums banks] count internal switching leakage total
puts [format "%-30s %7d %10.3f %10.3f %10.3f %10.3f" "banks, not in the total" $count [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
puts [format "%-30s %7d %43.3f" "table total" [dict size $power] [expr {$table_total * 1e3}]]
puts "Clock gates (ICG) count as clock network. Port buffers are the flow's input* and output* buffers."
puts ""

# Compare with the table
set difference [expr {abs($own_total - ($table_total - $bank_total)) * 1e3}]
if {$difference > 0.01} {
  puts [format "FAIL power groups: groups sum to %.3f mW, the table less the banks is %.3f mW" \
    [expr {$own_total * 1e3}] [expr {($table_total - $bank_total) * 1e3}]]
  exit 1
}
puts [format "PASS power groups: %.3f mW in %d groups, %.4f mW from the table less the banks" \
  [expr {$own_total * 1e3}] [llength $groups] $difference]
