# Clock latency by stage

source [file join [file dirname [info script]] check_common.tcl]

# Read a DEF's database units and die area, um
proc read_def_header {channel path} {
  set units ""
  while {[gets $channel line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
      if {$units eq ""} { break }
      return [list $units [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $units}}]]
    }
  }
  report inputs 0 "$path has no UNITS and DIEAREA ahead of its rows"
  finish
}

# Take the bank's size from its own die area
set bank_def [required_file FLAT_BANK_DEF]
set channel [open $bank_def]
lassign [lindex [read_def_header $channel $bank_def] 1] x1 y1 x2 y2
close $channel
set bank_width [expr {$x2 - $x1}]
set bank_height [expr {$y2 - $y1}]
puts [format "stages: bank %.3f x %.3f um from %s" $bank_width $bank_height $bank_def]

# Read the top's placement, one component a statement
# Names lose their DEF escapes so that they match the netlist's names.
set packer_def [required_file FLAT_PACKER_DEF]
set channel [open $packer_def]
set units [lindex [read_def_header $channel $packer_def] 0]
set placement {}
set bank_places {}
set section ""
set statement ""
while {[gets $channel line] >= 0} {
  if {$section eq ""} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> expected]} { set section components }
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set section done
    break
  }
  append statement " " $line
  if {![regexp {;\s*$} $line]} continue
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);\s*$} $statement -> name master rest]} {
    report inputs 0 "$packer_def: unparsed component '[string trim $statement]'"
    finish
  }
  set statement ""
  set name [string map {\\ {}} $name]
  if {![regexp {\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $rest -> x y orient]} {
    dict set placement $name {}
    continue
  }
  set x [expr {double($x) / $units}]
  set y [expr {double($y) / $units}]
  dict set placement $name [list $x $y]
  if {$master eq "bank"} { dict set bank_places $name [list $x $y $orient] }
}
close $channel
if {$section ne "done" || [dict size $placement] != $expected} {
  report inputs 0 "$packer_def: read [dict size $placement] of [expr {[info exists expected] ? $expected : 0}] components"
  finish
}
puts "stages: [dict size $placement] components in $packer_def"

# Load the flat design
source [file join [file dirname [info script]] flat_design.tcl]

# Outline the bank rows
# A bank turned by a quarter swaps its width and height.
set boxes {}
foreach bank $banks {
  if {![dict exists $bank_places $bank]} {
    report inputs 0 "$packer_def places no bank component $bank"
    finish
  }
  lassign [dict get $bank_places $bank] x y orient
  set width $bank_width
  set height $bank_height
  if {$orient in {E W FE FW}} {
    set width $bank_height
    set height $bank_width
  }
  lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts [format "stages: %s at %.3f %.3f %s, to %.3f %.3f" $bank $x $y $orient [expr {$x + $width}] [expr {$y + $height}]]
}
set bank_west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set bank_south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set bank_east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set bank_north [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]

# Name the strip of a top cell from its placement origin
# Cells in the channels between the banks of a row belong to the spine, as
# the trunk builder counts them.
proc strip_of {x y} {
  global bank_west bank_south bank_east bank_north
  if {$x < $bank_west} { return west }
  if {$x >= $bank_east} { return east }
  if {$y >= $bank_north} { return north }
  if {$y < $bank_south} { return south }
  return spine
}

# Collect the sinks as the insertion check does
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sinks $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    lappend sinks $pin
  }
}
puts "stages: [llength $sinks] sinks"

# Find the pin that drives a pin's net, across bank boundaries
# Returns the driver, or the port pin, and the boundary pins crossed on the
# way; an empty list when the net has no single driver.
proc driver_of {pin} {
  set crossed {}
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} { return [list $drivers $crossed] }
    if {[llength $drivers] > 1} { return {} }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] == 1} { return [list [sta::get_port_pin $ports] $crossed] }
    set boundary [get_pins -quiet [get_full_name $net]]
    if {[llength $boundary] != 1 || ![get_property $boundary is_hierarchical]} { return {} }
    lappend crossed $boundary
    set net [get_nets -quiet -of_objects $boundary]
  }
  return {}
}

# Name the stage class of a clock cell
proc stage_of {clock name ref} {
  if {[regexp {^bank\d+/} $name]} { return bank }
  if {[string match ICG* $ref]} { return gate }
  if {$name eq "${clock}_root"} { return root }
  if {[regexp "^${clock}_express_\\d+\$" $name]} { return express }
  if {[regexp "^${clock}_register_(root|\\d+)\$" $name]} { return register }
  if {[regexp "^${clock}_register_delay_\\d+\$" $name]} { return root_pad }
  if {[regexp {_gated_\d+$} $name]} { return gated }
  if {[regexp {_tap_\d+_delay_\d+$} $name]} { return tap_pad }
  if {[regexp {_tap_\d+$} $name]} { return tap }
  if {[string match clkbuf_* $name]} { return leaf }
  return other
}
set classes {root express register root_pad gated tap tap_pad gate leaf other bank}

# Trace a sink's clock back to the port, reading late arrivals
# Returns one step per pin from the port on: pin, arrival, increment, stage
# class, cell type and direction. An inverting cell turns the edge that is
# read ahead of it.
# The bank's clock pin is hierarchical and has no timing node, so its marker
# carries the arrival at the first pin inside the bank, and the wire into the
# bank counts with the top cell that drives it.
proc trace_clock {clock sink} {
  set edge rise
  set pins [list [list $sink $edge {}]]
  set pin $sink
  for {set depth 0} {$depth < 200} {incr depth} {
    set found [driver_of $pin]
    if {$found eq ""} {
      report "$clock path" 0 "no single driver ahead of [get_full_name $pin], tracing from [get_full_name $sink]"
      return {}
    }
    lassign $found driver crossed
    foreach boundary $crossed {
      lset pins end 2 [get_full_name $boundary]
    }
    if {[get_property $driver is_port]} {
      if {[get_full_name $driver] ne $clock} {
        report "$clock path" 0 "[get_full_name $sink] traces to port [get_full_name $driver]"
        return {}
      }
      lappend pins [list $driver $edge {}]
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(CK)?INV} [get_property $cell ref_name]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    lappend pins [list $driver $edge {}]
    set inputs {}
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock in [lmap object [get_property $input clocks] {get_name $object}]} { lappend inputs $input }
    }
    if {[llength $inputs] != 1} {
      report "$clock path" 0 "[get_full_name $cell] has [llength $inputs] clock inputs, tracing from [get_full_name $sink]"
      return {}
    }
    set pin [lindex $inputs 0]
    lappend pins [list $pin $edge {}]
  }
  if {$depth == 200} {
    report "$clock path" 0 "[get_full_name $sink] does not reach a port in 200 cells"
    return {}
  }

  # Walk forward from the port; a wire counts with the cell that drives it
  set steps {}
  set previous ""
  set driver_class root
  foreach entry [lreverse $pins] {
    lassign $entry pin edge boundary
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || $arrival in {INF -INF}} {
      report "$clock path" 0 "no $edge arrival at [get_full_name $pin], tracing from [get_full_name $sink]"
      return {}
    }
    if {[get_property $pin is_port]} {
      set class port
      set ref ""
      set increment 0.0
    } else {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      set class [stage_of $clock [get_full_name $cell] $ref]
      set increment [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wire_class $driver_class
      } else {
        set wire_class $class
        set driver_class $class
      }
      if {$boundary ne ""} { lappend steps [list $boundary $arrival "" pin "" ""] }
    }
    lappend steps [list [get_full_name $pin] $arrival $increment [expr {$class eq "port" ? "port" : $wire_class}] \
      $ref [get_property $pin direction]]
    set previous $arrival
  }
  return $steps
}

# Sum a traced path by stage class; the bank pin marker keeps its arrival
proc sum_stages {steps} {
  global classes
  set sums {}
  foreach class $classes { dict set sums $class 0.0 }
  dict set sums pin ""
  dict set sums pads 0
  foreach step $steps {
    lassign $step pin arrival increment class ref direction
    if {$class eq "pin"} {
      if {[dict get $sums pin] eq ""} { dict set sums pin $arrival }
      continue
    }
    if {$class eq "port"} continue
    dict set sums $class [expr {[dict get $sums $class] + $increment}]
    if {$class in {root_pad tap_pad} && $direction eq "output"} { dict incr sums pads }
  }
  return $sums
}

# Print a traced path and its line of stage sums
proc print_path {clock group which sink arrival steps sums} {
  global classes
  puts ""
  puts [format "path: %s %s %s %.1f ps at %s" $clock $group $which $arrival $sink]
  puts [format "  %9s %8s  %-9s %s" arrival incr stage pin]
  foreach step $steps {
    lassign $step pin time increment class ref
    if {$class eq "pin"} {
      puts [format "  %9.1f %8s  %-9s %s, the bank's clock pin (no timing node, arrival of the next pin)" $time "" pin $pin]
    } else {
      puts [format "  %9.1f %8.1f  %-9s %s%s" $time $increment $class $pin [expr {$ref eq "" ? "" : " ($ref)"}]]
    }
  }
  set line [format "stages: %-8s %-5s %-6s %6.1f ps:" $clock $group $which $arrival]
  foreach class $classes {
    append line [format " %s %.1f" $class [dict get $sums $class]]
  }
  append line [format ", %d padding stages" [dict get $sums pads]]
  if {[dict get $sums pin] ne ""} { append line [format ", bank pin %.1f" [dict get $sums pin]] }
  puts $line
}

set groups [concat {west east north south spine} $banks]

# Groups that a clock does not reach
# The ring clock has no register in the east strip, and since run 21's
# placement none in the spine either; every other empty group fails.
set unreached {ring_clk {east spine}}
foreach clock {clk ring_clk} {

  # Sort the clock's sinks into the strips and the banks
  set members {}
  foreach pin $sinks {
    if {$clock ni [lmap object [get_property $pin clocks] {get_name $object}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival in {INF -INF}} {
      report "$clock arrival" 0 "no arrival at [get_full_name $pin]"
      finish
    }
    set name [get_full_name $pin]
    if {[regexp {^(bank\d+)/} $name -> group]} {
      dict lappend members $group [list $name $arrival]
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $placement $cell] || [dict get $placement $cell] eq ""} {
      report "$clock placement" 0 "$cell is not placed in $packer_def"
      finish
    }
    dict lappend members [strip_of {*}[dict get $placement $cell]] [list $name $arrival]
  }
  puts "stages: $clock [tcl::mathop::+ {*}[lmap {group items} $members {llength $items}]] sinks"

  # Trace the earliest and the latest sink of each group
  set table {}
  set traced 0
  set broken 0
  foreach group $groups {
    set expected_empty [expr {[dict exists $unreached $clock] && $group in [dict get $unreached $clock]}]
    if {![dict exists $members $group]} {
      if {$expected_empty} {
        puts "stages: $clock has no sink in $group, as expected"
      } else {
        report "$clock $group" 0 "no sink of $clock in $group"
        incr broken
      }
      continue
    }
    if {$expected_empty} {
      puts "stages: $clock has sinks in $group, which it was not expected to reach"
    }
    set sorted [lsort -real -index 1 [dict get $members $group]]
    foreach which {earliest latest} item [list [lindex $sorted 0] [lindex $sorted end]] {
      lassign $item sink arrival
      set steps [trace_clock $clock [get_pins $sink]]
      if {$steps eq ""} {
        incr broken
        continue
      }
      set sums [sum_stages $steps]
      print_path $clock $group $which $sink $arrival $steps $sums
      incr traced
      if {$which eq "latest"} {
        dict set table $group [list [llength $sorted] [lindex $sorted 0 1] $arrival $sums]
      }
    }
  }

  # Tabulate the latest sink of each group
  puts ""
  puts "table: $clock, latest sink of each group, late rising arrivals at $corner, ps"
  set header [format "table: %-6s %5s %6s %6s" group sinks early late]
  foreach class $classes { append header [format " %8s" $class] }
  append header [format " %4s %8s" pads "bank pin"]
  puts $header
  foreach group $groups {
    if {![dict exists $table $group]} {
      puts [format "table: %-6s %5d" $group 0]
      continue
    }
    lassign [dict get $table $group] count early late sums
    set line [format "table: %-6s %5d %6.1f %6.1f" $group $count $early $late]
    foreach class $classes { append line [format " %8.1f" [dict get $sums $class]] }
    set pin [dict get $sums pin]
    append line [format " %4d %8s" [dict get $sums pads] [expr {$pin eq "" ? "" : [format %.1f $pin]}]]
    puts $line
  }
  if {$broken == 0} {
    report "$clock stages" 1 "traced $traced paths to the port in [expr {$traced / 2}] groups, $corner"
  }
}
finish
