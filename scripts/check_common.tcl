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

# Read one corner's standard cells and register-file model
# OpenSTA passes no clock edge through an ICG whose enable or test enable is
# held at 1, which would leave the gated registers untimed in shift mode, so
# the sequential libraries are read from copies without the clock gates' when
# condition.
proc read_cell_libraries {corner work} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  file mkdir $work
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
      lappend libraries {*}[glob $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib.gz]
    }
    set source [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    set copy $work/[file tail $source]
    set text [read [set channel [open $source]]]
    close $channel
    if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
      report inputs 0 "no clock gate condition found in $source"
      finish
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend libraries $copy
  }
  lappend libraries $library_dir/fakeregfile_128x64.lib
  foreach library $libraries {
    read_liberty $library
  }
}
