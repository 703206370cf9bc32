# Bank timing view of one corner

proc fail {message} {
  puts "bank_views: FAIL $message"
  exit 1
}

# Check the inputs
foreach variable {FLOW_HOME BANK_VIEW_CORNER BANK_VIEW_ODB BANK_VIEW_SPEF BANK_VIEW_SDC BANK_VIEW_LIB BANK_VIEW_WORK} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {BANK_VIEW_ODB BANK_VIEW_SPEF BANK_VIEW_SDC} {
  if {![file readable $::env($variable)]} {
    fail "$variable: $::env($variable) is missing"
  }
}
set corner $::env(BANK_VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  fail "BANK_VIEW_CORNER is $corner, not SS, TT or FF"
}
set work [file normalize $::env(BANK_VIEW_WORK)]
file mkdir $work
set start [clock seconds]
puts "bank_views: $corner corner into $::env(BANK_VIEW_LIB)"

# Read the libraries of this corner alone
# A session with several corners writes the fast view with the slow delays.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $library_dir/fakeregfile_128x64.lib
foreach library $libraries {
  if {![file readable $library]} {
    fail "library $library is missing"
  }
  read_liberty $library
}
read_db $::env(BANK_VIEW_ODB)
read_spef $::env(BANK_VIEW_SPEF)

# Keep clocks, exceptions and derates
# Drop the port drivers, loads and budgets, because a driving cell overrides
# the port slews that the sweeps set. Read the derates only for the checks.
set channel [open $::env(BANK_VIEW_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
set derates {}
foreach line [split $text "\n"] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command eq "" || [string index $command 0] eq "#"} continue
  if {$command eq "set_timing_derate"} {
    lappend derates $line
  } elseif {$command in {current_design create_clock set_propagated_clock set_clock_uncertainty
    set_max_delay set_false_path set_max_transition}} {
    lappend kept $line
  } elseif {$command ni {set_input_delay set_output_delay set_driving_cell set_load}} {
    fail "unexpected command in $::env(BANK_VIEW_SDC): [string range $line 0 100]"
  }
}
if {[lsearch -regexp $derates {^set_timing_derate -early 0\.95}] < 0
  || [lsearch -regexp $derates {^set_timing_derate -late 1\.05}] < 0} {
  fail "$::env(BANK_VIEW_SDC) has no 5% early and late derates"
}
set channel [open $work/constraints.sdc w]
puts $channel [join $kept "\n"]
close $channel
set channel [open $work/derates.sdc w]
puts $channel "current_design bank\n[join $derates "\n"]"
close $channel
read_sdc $work/constraints.sdc

# Time clocks from an ideal port edge
# Leave out the uncertainty, which the top adds, and the clock crossings,
# which the top times with its own exceptions.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[lsort $clocks] ne {clk ring_clk}} {
  fail "clocks are {$clocks}, not clk and ring_clk"
}
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]
set clock_ports [get_ports {clk ring_clk}]

# Sort the signal ports
set block [ord::get_db_block]
set data_ports {}
set output_names {}
set supply_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_names [$bterm getName]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $supply_names || $name in {clk ring_clk}} continue
  if {[get_property $port direction] eq "input"} {
    lappend data_ports $port
  } else {
    lappend output_names $name
  }
}
puts "bank_views: [llength $data_ports] data inputs, [llength $output_names] outputs"

# Liberty text as nested statements
# A statement is {attribute name value}, {complex name arguments} or
# {group type arguments statements}, one to a line.
proc read_tree {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set stack [list [list group root {} {}]]
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*\{\s*$} $line -> type arguments]} {
      lappend stack [list group $type $arguments {}]
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      if {[llength $stack] < 2} {
        fail "$path line $number: unmatched closing brace"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set statements [lindex $stack end 3]
      lappend statements $group
      lset stack end 3 $statements
    } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name arguments]} {
      set statements [lindex $stack end 3]
      lappend statements [list complex $name $arguments]
      lset stack end 3 $statements
    } elseif {[regexp {^\s*(\w+)\s*:\s*([^;]*);?\s*$} $line -> name value]} {
      set statements [lindex $stack end 3]
      lappend statements [list attribute $name [string trim $value]]
      lset stack end 3 $statements
    } else {
      fail "$path line $number: unparsed line: $line"
    }
  }
  if {[llength $stack] != 1} {
    fail "$path: [expr {[llength $stack] - 1}] groups left open"
  }
  return [lindex $stack 0 3]
}

proc format_tree {statements depth} {
  set indent [string repeat "  " $depth]
  set text ""
  foreach statement $statements {
    lassign $statement kind name value children
    switch $kind {
      attribute { append text "$indent$name : $value;\n" }
      complex { append text "$indent$name\($value\);\n" }
      group {
        append text "$indent$name\($value\) \{\n"
        append text [format_tree $children [expr {$depth + 1}]]
        append text "$indent\}\n"
      }
    }
  }
  return $text
}

proc find_statement {statements kind name} {
  foreach statement $statements {
    if {[lindex $statement 0] eq $kind && [lindex $statement 1] eq $name} {
      return $statement
    }
  }
  return {}
}

proc attribute_value {statements name} {
  return [lindex [find_statement $statements attribute $name] 2]
}

# Pins of the cell, bus members included, as {name direction statements}
proc cell_pins {tree} {
  set library [find_statement $tree group library]
  set cell [find_statement [lindex $library 3] group cell]
  if {$cell eq "" || [string trim [lindex $cell 2] {" }] ne "bank"} {
    fail "no cell bank in the timing model"
  }
  set pins {}
  foreach statement [lindex $cell 3] {
    lassign $statement kind type arguments children
    if {$kind ne "group"} continue
    if {$type eq "pin"} {
      lappend pins [list [string trim $arguments {"}] [attribute_value $children direction] $children]
    } elseif {$type eq "bus"} {
      foreach member $children {
        if {[lindex $member 0] eq "group" && [lindex $member 1] eq "pin"} {
          set direction [attribute_value [lindex $member 3] direction]
          if {$direction eq ""} {
            set direction [attribute_value $children direction]
          }
          lappend pins [list [string trim [lindex $member 2] {"}] $direction [lindex $member 3]]
        }
      }
    }
  }
  return $pins
}

proc number_list {values} {
  return [join [lmap value $values {format %.4f $value}] ", "]
}

# Write the tool's model at an ideal clock edge
# Take its pins, capacitances and clock tree paths. Replace its checks,
# which ignore the derates and the data port slews, and its output arcs,
# which hold the late arrival alone.
write_timing_model $work/model.lib
set base [read_tree $work/model.lib]
puts "bank_views: timing model written, [expr {[clock seconds] - $start}] s"

# Read the model's output arcs
set loads {}
foreach pin [cell_pins $base] {
  lassign $pin name direction statements
  if {$direction ne "output"} continue
  foreach timing $statements {
    lassign $timing kind type - children
    if {$kind ne "group" || $type ne "timing"} continue
    set timing_type [attribute_value $children timing_type]
    if {$timing_type ne "rising_edge"} {
      fail "output $name has a $timing_type arc"
    }
    if {[info exists output_clock($name)]} {
      fail "output $name has arcs from two clocks"
    }
    set output_clock($name) [string trim [attribute_value $children related_pin] {"}]
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
      set group [find_statement $children group $table]
      set axis [string trim [lindex [find_statement [lindex $group 3] complex index_1] 2] {"}]
      set values [string trim [lindex [find_statement [lindex $group 3] complex values] 2] {"}]
      set axis [lmap value [split $axis ,] {string trim $value}]
      set values [lmap value [split $values ,] {string trim $value}]
      if {$axis eq "" || [llength $values] != [llength $axis]} {
        fail "output $name: no load table $table in the model"
      }
      if {$loads eq ""} {
        set loads $axis
      } elseif {$axis ne $loads} {
        fail "output $name: load axes differ in the model"
      }
      set model_values($name,$table) $values
    }
  }
}
foreach name $output_names {
  if {![info exists output_clock($name)]} {
    fail "output $name has no clock-to-output arc in the model"
  }
}

# Sweep clock slew and output load
# Give each output a late and an early arc without derates, which the top
# applies as to any delay, taking the later arc for setup and the earlier
# for hold. The early arrival is a few percent shorter even without them,
# from the libraries' smaller early pin capacitances. OpenSTA keeps only
# the first arc's tables of two arcs between the same pins unless their
# conditions differ, so the two carry complementary when conditions on the
# clock pin, which never holds a constant.
set clock_slews {0 10 20 35 60}
set data_slews {5 20 50 100 160 240 340 460 620}
set output_ports [get_ports $output_names]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach load $loads {
    set_load $load $output_ports
    foreach name $output_names {
      set pin [sta::get_port_pin [get_ports $name]]
      foreach side {max min} {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_${side}_$edge]
          set slew [get_property $pin slew_${side}_$edge]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "output $name has no $side $edge arrival"
          }
          lappend output_values($name,$side,cell_$edge) $arrival
          lappend output_values($name,$side,${edge}_transition) $slew
        }
      }
    }
  }
  puts "bank_views: outputs at clock slew $clock_slew ps, [expr {[clock seconds] - $start}] s"
}

# Compare late delays with the model
# Stop only on a gross difference, such as a wrong edge or a lost path,
# because the model's arcs use the output driver's own table and leave out
# the wire to the port.
set worst 0.0
foreach name $output_names {
  foreach table {cell_rise cell_fall} {
    foreach model_value $model_values($name,$table) value [lrange $output_values($name,max,$table) 0 [llength $loads]-1] {
      set worst [expr {max($worst, abs($value - $model_value))}]
    }
  }
}
if {$worst > 10.0} {
  fail "late output delays differ from the timing model by up to [format %.1f $worst] ps"
}
puts "bank_views: late output delays within [format %.1f $worst] ps of the timing model"
set_load 0 $output_ports

# Take each input's clocks from the model
foreach pin [cell_pins $base] {
  lassign $pin name direction statements
  foreach timing $statements {
    lassign $timing kind type - children
    if {$kind eq "group" && $type eq "timing" && [attribute_value $children timing_type] eq "setup_rising"} {
      dict lappend port_clocks $name [string trim [attribute_value $children related_pin] {"}]
    }
  }
}
foreach port $data_ports {
  set name [get_full_name $port]
  if {![info exists port_clocks] || ![dict exists $port_clocks $name]} {
    fail "input $name has no setup check in the timing model"
  }
  set port_clock_list [lsort -unique [dict get $port_clocks $name]]
  dict set port_clocks $name $port_clock_list
  foreach clock $port_clock_list {
    set_input_delay 0 -clock [get_clocks $clock] -add_delay $port
  }
}

# Sweep clock and data slews with derates
# Take a check value as the period less the slack from a zero input delay.
# Use each clock's worst path for a port with two clocks, whose port slack
# would mix the two periods.
proc worst_slack {name clock edge side} {
  set paths [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $clock] \
    -path_delay $side -group_path_count 1]
  set worst INF
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc is_finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

read_sdc $work/derates.sdc
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    foreach port $data_ports {
      set name [get_full_name $port]
      set port_clock_list [dict get $port_clocks $name]
      foreach clock $port_clock_list {
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
          if {[llength $port_clock_list] == 1} {
            set setup_slack [get_property $port slack_max_$edge]
            set hold_slack [get_property $port slack_min_$edge]
          } else {
            set setup_slack [worst_slack $name $clock $edge max]
            set hold_slack [worst_slack $name $clock $edge min]
          }
          lappend check_values($name,$clock,setup,$edge) \
            [expr {[is_finite $setup_slack] ? $period - $setup_slack : "none"}]
          lappend check_values($name,$clock,hold,$edge) \
            [expr {[is_finite $hold_slack] ? -$hold_slack : "none"}]
        }
      }
    }
  }
  puts "bank_views: checks at clock slew $clock_slew ps, [expr {[clock seconds] - $start}] s"
}

# Check tables, one row for each clock slew
proc check_tables {values} {
  global data_slews
  if {[lsearch -exact $values none] >= 0} {
    if {[lsearch -not -exact $values none] >= 0} {
      return error
    }
    return {}
  }
  set rows {}
  for {set row 0} {$row < [llength $values]} {incr row [llength $data_slews]} {
    lappend rows "\"[number_list [lrange $values $row [expr {$row + [llength $data_slews] - 1}]]]\""
  }
  return [join $rows ", "]
}

proc check_groups {name} {
  global check_values port_clocks
  set groups {}
  foreach clock [dict get $port_clocks $name] {
    foreach side {setup hold} {
      set tables {}
      foreach edge {rise fall} {
        set values [check_tables $check_values($name,$clock,$side,$edge)]
        if {$values eq "error"} {
          fail "input $name: $side to $clock is timed at some slews only"
        }
        if {$values ne ""} {
          lappend tables [list group ${edge}_constraint check_template [list [list complex values $values]]]
        }
      }
      if {$tables eq ""} {
        fail "input $name has no $side check to $clock"
      }
      lappend groups [list group timing {} [concat [list [list attribute related_pin "\"$clock\""] \
        [list attribute timing_type ${side}_rising]] $tables]]
    }
  }
  return $groups
}

proc output_groups {name} {
  global output_values output_clock loads
  set groups {}
  foreach side {max min} {
    set children {}
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
      set values $output_values($name,$side,$table)
      set rows {}
      for {set row 0} {$row < [llength $values]} {incr row [llength $loads]} {
        lappend rows "\"[number_list [lrange $values $row [expr {$row + [llength $loads] - 1}]]]\""
      }
      lappend children [list group $table delay_template [list [list complex values [join $rows ", "]]]]
    }
    set condition [dict get {max {} min !} $side]$output_clock($name)
    lappend groups [list group timing {} [concat [list [list attribute related_pin "\"$output_clock($name)\""] \
      [list attribute timing_type rising_edge] [list attribute when "\"$condition\""]] $children]]
  }
  return $groups
}

# Replace the arcs of one pin
proc rewrite_pin {name direction statements} {
  global port_clocks output_clock
  set kept {}
  foreach statement $statements {
    lassign $statement kind type - children
    if {$kind eq "group" && $type eq "timing"} {
      set timing_type [attribute_value $children timing_type]
      if {$timing_type in {min_clock_tree_path max_clock_tree_path}} {
        lappend kept $statement
      } elseif {$timing_type ni {setup_rising hold_rising rising_edge}} {
        fail "pin $name has an unexpected $timing_type arc"
      }
    } else {
      lappend kept $statement
    }
  }
  if {[dict exists $port_clocks $name]} {
    return [concat $kept [check_groups $name]]
  }
  if {[info exists output_clock($name)]} {
    return [concat $kept [output_groups $name]]
  }
  return $kept
}

# Assemble the view
set library [find_statement $base group library]
set library_statements {}
foreach statement [lindex $library 3] {
  lassign $statement kind type arguments children
  if {$kind eq "group" && $type eq "cell"} {
    set cell_statements {}
    foreach member $children {
      lassign $member member_kind member_type member_arguments member_children
      if {$member_kind eq "group" && $member_type eq "pin"} {
        set name [string trim $member_arguments {"}]
        set member [list group pin $member_arguments \
          [rewrite_pin $name [attribute_value $member_children direction] $member_children]]
      } elseif {$member_kind eq "group" && $member_type eq "bus"} {
        set bus_direction [attribute_value $member_children direction]
        set bus_statements {}
        foreach bit $member_children {
          if {[lindex $bit 0] eq "group" && [lindex $bit 1] eq "pin"} {
            set name [string trim [lindex $bit 2] {"}]
            set direction [attribute_value [lindex $bit 3] direction]
            if {$direction eq ""} {
              set direction $bus_direction
            }
            set bit [list group pin [lindex $bit 2] [rewrite_pin $name $direction [lindex $bit 3]]]
          }
          lappend bus_statements $bit
        }
        set member [list group bus $member_arguments $bus_statements]
      }
      lappend cell_statements $member
    }
    set statement [list group cell $arguments $cell_statements]
  }
  lappend library_statements $statement
  if {$kind eq "group" && $type eq "lu_table_template" && $arguments eq "template_1"} {
    lappend library_statements [list group lu_table_template check_template [list \
      [list attribute variable_1 related_pin_transition] \
      [list attribute variable_2 constrained_pin_transition] \
      [list complex index_1 "\"[number_list $clock_slews]\""] \
      [list complex index_2 "\"[number_list $data_slews]\""]]]
    lappend library_statements [list group lu_table_template delay_template [list \
      [list attribute variable_1 input_net_transition] \
      [list attribute variable_2 total_output_net_capacitance] \
      [list complex index_1 "\"[number_list $clock_slews]\""] \
      [list complex index_2 "\"[number_list $loads]\""]]]
  }
}
set view [list [list group library [lindex $library 2] $library_statements]]

# Check the view
set timed 0
foreach pin [cell_pins $view] {
  lassign $pin name direction statements
  set types [lmap timing $statements {
    if {[lindex $timing 1] ne "timing"} continue
    attribute_value [lindex $timing 3] timing_type
  }]
  if {$name in {clk ring_clk}} {
    if {[lsort $types] ne {max_clock_tree_path min_clock_tree_path}} {
      fail "clock pin $name has arcs {$types}, not its clock tree paths"
    }
  } elseif {$name in $supply_names} {
    continue
  } elseif {$direction eq "input"} {
    if {"setup_rising" ni $types || "hold_rising" ni $types} {
      fail "input $name has no setup and hold check"
    }
    incr timed
  } elseif {$direction eq "output"} {
    if {"rising_edge" ni $types} {
      fail "output $name has no clock-to-output arc"
    }
    incr timed
  }
}
if {$timed != [llength $data_ports] + [llength $output_names]} {
  fail "$timed pins timed in the view, [expr {[llength $data_ports] + [llength $output_names]}] signal ports in the design"
}

# Write the view
set channel [open $::env(BANK_VIEW_LIB).tmp w]
puts -nonewline $channel [format_tree $view 0]
close $channel
file rename -force $::env(BANK_VIEW_LIB).tmp $::env(BANK_VIEW_LIB)
puts "bank_views: wrote $::env(BANK_VIEW_LIB), $timed pins, [expr {[clock seconds] - $start}] s"
