# Check reporting and settings

set passed 0
set failed 0

proc report {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    report inputs 0 "$variable is not set"
    finish
  }
  set path $::env($variable)
  if {![file readable $path]} {
    report inputs 0 "$variable: $path is missing"
    finish
  }
  return $path
}

# Read make settings of the form 'export NAME = value'
proc read_settings {path} {
  set settings {}
  set text [string map [list "\\\n" " "] [read [set channel [open $path]]]]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}

# Report every supply pin that is not on a supply net
proc check_supplies {block} {
  puts "Checking supplies"
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  report supply_pins [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "[llength $loose] unconnected, such as [lrange $loose 0 3]" : "every supply pin is on a supply net"}]
}
