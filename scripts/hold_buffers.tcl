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
set buffer_class {}
set buffer_ends {}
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
  dict set buffer_class $inst $class
  dict set buffer_ends $inst $ends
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

# Time the classes at the fast corner
# Given the top's FF parasitics in HOLD_SPEF, the script times every endpoint
# behind the hold buffers in the functional mode and reports what the
# buffers meet there.
if {![info exists ::env(HOLD_SPEF)] || $::env(HOLD_SPEF) eq ""} {
  exit 0
}
source [file join [file dirname [info script]] check_common.tcl]
set spef $::env(HOLD_SPEF)
set bank_library build/bank/results/asap7/bank/eco/bank_fast.lib
if {[info exists ::env(HOLD_BANK_LIB)]} {
  set bank_library $::env(HOLD_BANK_LIB)
}
set work build/hold
if {[info exists ::env(HOLD_WORK)]} {
  set work $::env(HOLD_WORK)
}
if {![info exists ::env(FLOW_HOME)]} {
  puts "FAIL hold timing: FLOW_HOME is not set"
  exit 1
}
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $family _] name date
    lappend libraries $library_dir/asap7sc7p5t_${name}_${vt}_FF_nldm_$date.lib.gz
  }
}
lappend libraries $library_dir/fakeregfile_128x64.lib $bank_library
set settings [read_settings flow/packer/config.mk]
foreach path [concat [list $spef flow/constraints/packer_func.sdc] $libraries] {
  if {![file readable $path]} {
    puts "FAIL hold timing: no file $path"
    exit 1
  }
}
if {![dict exists $settings HOLD_SLACK_MARGIN] || ![string is double -strict [dict get $settings HOLD_SLACK_MARGIN]]} {
  puts "FAIL hold timing: no HOLD_SLACK_MARGIN in flow/packer/config.mk"
  exit 1
}
set repair_margin [dict get $settings HOLD_SLACK_MARGIN]

# Read the fast libraries and parasitics
# The clock gates' when condition is taken out of the sequential libraries,
# as the sign-off runs do, so that no gate with a constant enable stops its clock.
puts "hold timing: reading the FF libraries, the bank's view $bank_library and $spef"
file mkdir $work
foreach vt {LVT RVT SLVT} {
  set source $library_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  set channel [open $source]
  set text [read $channel]
  close $channel
  if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
    puts "FAIL hold timing: no clock gate condition in $source"
    exit 1
  }
  set copy $work/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend libraries $copy
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constrain the functional mode with the trees built
set ::clock_tree_built 1
set packer_mode func
source flow/constraints/packer_func.sdc
set_propagated_clock [all_clocks]
set uncertainty 8.0

# Silence the warning on the two clocks' periods
# The crossings are false paths for hold and bounded by max delay for setup.
suppress_message STA 1010
puts "hold timing: constraints read, worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

proc sta_pin {end} {
  if {[lindex $end 0] eq "port"} {
    return [get_ports [lindex $end 1]]
  }
  return [get_pins "[[lindex $end 1] getName]/[lindex $end 2]"]
}

proc end_name {end} {
  if {[lindex $end 0] eq "port"} {
    return [lindex $end 1]
  }
  return "[[lindex $end 1] getName]/[lindex $end 2]"
}

proc is_check_pin {end} {
  if {[lindex $end 0] eq "port"} {
    return 1
  }
  set master [[lindex $end 1] getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

# Walk back from an end through buffers to the port or cell that drives it
# Each step is the buffer and the pin that its output reaches.
proc chain_behind {end} {
  set steps {}
  if {[lindex $end 0] eq "port"} {
    set net [[[ord::get_db_block] findBTerm [lindex $end 1]] getNet]
  } else {
    set net [[[lindex $end 1] findITerm [lindex $end 2]] getNet]
  }
  set next [end_name $end]
  set port ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      break
    }
    lappend steps [list $driver $next]
    set next "[$driver getName]/A"
    set net [input_net $driver]
  }
  return [list $port $steps]
}

# Add up the hold buffers' stages in front of an end, each from its input to the next pin
# Take the faster edge, which is the one that hold sees first.
proc chain_delay {steps} {
  set sums {0.0 0.0}
  foreach step $steps {
    lassign $step inst next
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set input [get_pins "[$inst getName]/A"]
    set output [expr {[string first / $next] >= 0 ? [get_pins $next] : [get_ports $next]}]
    set index 0
    foreach edge {rise fall} {
      set delay [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
      lset sums $index [expr {[lindex $sums $index] + $delay}]
      incr index
    }
  }
  return [tcl::mathfunc::min {*}$sums]
}

proc port_group {port} {
  foreach {pattern group} {ingress*_data* "ingress data" ingress*_tag* "ingress tag/valid" ingress*_valid "ingress tag/valid"
    open_* open egress_credit credit ring_in_* ring scan_* scan} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return other
}

# Collect the ends of each class and the buffers in front of them
set class_ends {}
set end_objects {}
dict for {inst class} $buffer_class {
  foreach end [dict get $buffer_ends $inst] {
    dict set class_ends $class [end_name $end] 1
    dict set end_objects [end_name $end] $end
  }
}

# Find the register inputs behind bank outputs, as the padding after global routing does
set behind_bank {}
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}
set seen {}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal] || [dict exists $seen $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen $name 1
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        dict set behind_bank $name 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# Find the reference register of each clock's port delays
# The SDC sets the port delays with -reference_pin at the register nearest
# the mean clock arrival, so a min path starts at that pin's early arrival.
set references {}
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set references $clock [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
  puts [format "hold timing: %s port delays from %s, early %.1f ps, late %.1f ps, mean %.1f ps, register mean %.1f ps" \
    $clock [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}] [mean_clock_arrival $clock]]
}
foreach clock {clk ring_clk} {
  if {![dict exists $references $clock]} {
    puts "FAIL hold timing: no reference register for $clock"
    exit 1
  }
}

# Time each end
set untimed 0
set rows {}
set causes {}
dict for {class ends} $class_ends {
  puts "hold timing: $class, [dict size $ends] ends"
  dict for {name flag} $ends {
    set end [dict get $end_objects $name]
    set pin [sta_pin $end]
    lassign [chain_behind $end] port steps
    set direction [expr {[is_check_pin $end] ? "-to" : "-through"}]
    set from {}
    if {$class eq "input ports" && $port ne ""} {
      set from [list -from [get_ports $port]]
    }
    set path_end [lindex [find_timing_paths -path_delay min {*}$from $direction $pin -group_path_count 1] 0]
    if {$path_end eq ""} {
      puts "  untimed: $name"
      incr untimed
      continue
    }

    # Read the path end before any other query, which frees it
    set slack [expr {[$path_end slack] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    set hold [expr {[$path_end margin] * 1e12}]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set start_clock [get_full_name [get_property $path_end startpoint_clock]]
    set chain [chain_delay $steps]
    set hold_buffers [lmap step $steps {expr {[string match hold* [[lindex $step 0] getName]] ? [[lindex $step 0] getName] : [continue]}}]
    dict lappend rows $class [list $name $chain $slack [dict exists $behind_bank $name] $hold_buffers]
    if {$class ne "input ports" || $port eq ""} {
      continue
    }
    lassign [dict get $references $start_clock] reference early late mean
    set derate [expr {$mean - $early}]
    set other [expr {$required - $capture - $hold}]
    set needed [expr {$capture - $mean + $derate + $other + $hold + $repair_margin}]
    dict lappend causes [port_group $port] [list $name $capture $mean $derate $other $hold $repair_margin \
      $needed [expr {$arrival - $early}] $chain $slack $hold_buffers]
  }
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc count_unique {lists} {
  set unique {}
  foreach list $lists {
    foreach item $list {
      dict set unique $item 1
    }
  }
  return [dict size $unique]
}

# Print the classes
puts "\nHold buffers by class at FF, functional mode, ps"
puts [format "%-12s %7s %9s %10s %10s %10s %10s %10s %9s" class buffers endpoints buf/end "chain mean" "chain max" \
  "slack min" "slack mean" "hold_pad"]
puts [string repeat - 96]
foreach class $classes {
  set list [expr {[dict exists $rows $class] ? [dict get $rows $class] : {}}]
  set pads 0
  dict for {inst buffer} $buffer_class {
    if {$buffer eq $class && [string match hold_pad_* [$inst getName]]} {
      incr pads
    }
  }
  if {[llength $list] == 0} {
    puts [format "%-12s %7d %9d" $class [dict get $count $class] 0]
    continue
  }
  set chains [lmap row $list {lindex $row 1}]
  set slacks [lmap row $list {lindex $row 2}]
  puts [format "%-12s %7d %9d %10.2f %10.1f %10.1f %10.1f %10.1f %9d" $class [dict get $count $class] [llength $list] \
    [expr {[dict get $count $class] / double([llength $list])}] [mean $chains] [tcl::mathfunc::max {*}$chains] \
    [tcl::mathfunc::min {*}$slacks] [mean $slacks] $pads]
}
puts "Chain is the hold buffers' own stages in front of each endpoint, min arrival across each, faster edge."

# Split the inside-top endpoints by bank outputs
if {[dict exists $rows "inside top"]} {
  foreach flag {1 0} label {"behind bank outputs" "elsewhere"} {
    set list [lmap row [dict get $rows "inside top"] {expr {[lindex $row 3] == $flag ? $row : [continue]}}]
    if {[llength $list] == 0} {
      puts [format "  inside top %-20s %5d endpoints" $label 0]
      continue
    }
    puts [format "  inside top %-20s %5d endpoints, %5d buffers, chain mean %.1f max %.1f, slack min %.1f mean %.1f" \
      $label [llength $list] [count_unique [lmap row $list {lindex $row 4}]] [mean [lmap row $list {lindex $row 1}]] \
      [tcl::mathfunc::max {*}[lmap row $list {lindex $row 1}]] [tcl::mathfunc::min {*}[lmap row $list {lindex $row 2}]] \
      [mean [lmap row $list {lindex $row 2}]]]
  }
}

# Print the input ports' requirement by cause
puts "\nInput-port hold requirement by cause at FF, endpoint means, ps"
puts "Needed path = capture late latency - reference mean + early derate on the reference + uncertainty + hold time + repair margin"
puts [format "%-18s %5s %6s %8s %9s %8s %7s %6s %7s %8s %8s %8s %8s %8s %8s %8s" group ends bufs capture -refmean +derate \
  +uncert +hold +margin =needed max path chain "w/o chain" "slk min" "slk mean"]
puts [string repeat - 150]
foreach group {"ingress data" "ingress tag/valid" open credit ring scan other} {
  if {![dict exists $causes $group]} {
    if {$group ne "other"} {
      puts [format "%-18s %5d" $group 0]
    }
    continue
  }
  set list [dict get $causes $group]
  set columns {}
  for {set i 1} {$i <= 10} {incr i} {
    lappend columns [mean [lmap row $list {lindex $row $i}]]
  }
  lassign $columns capture mean derate other hold margin needed path chain slack
  set needed_max [tcl::mathfunc::max {*}[lmap row $list {lindex $row 7}]]
  set slack_min [tcl::mathfunc::min {*}[lmap row $list {lindex $row 10}]]
  puts [format "%-18s %5d %6d %8.1f %9.1f %8.1f %7.1f %6.1f %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $list] \
    [count_unique [lmap row $list {lindex $row 11}]] $capture [expr {-$mean}] $derate $other $hold $margin $needed $needed_max \
    $path $chain [expr {$path - $chain}] $slack_min $slack]
}
puts "Uncertainty is the required time less the capture latency and hold time, $uncertainty ps less any pessimism removal."

if {$untimed > 0} {
  puts "FAIL hold timing: $untimed ends without a hold path"
  exit 1
}
puts "PASS hold timing: [dict size $end_objects] ends timed"
