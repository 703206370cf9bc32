# SLVT share of the standard cells

set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
set databases [expr {[info exists ::env(SLVT_DATABASES)] ? $::env(SLVT_DATABASES) : ""}]
set passed 0
set failed 0

proc result {ok message} {
  global passed failed
  if {$ok} {
    puts "PASS $message"
    incr passed
  } else {
    puts "FAIL $message"
    incr failed
  }
}

if {[llength $databases] == 0} {
  result 0 "no database given in SLVT_DATABASES"
}

foreach path $databases {
  puts "slvt share: reading $path"
  if {![file isfile $path]} {
    result 0 "$path: no such database"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    result 0 "$path: cannot be read ($message)"
    continue
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    result 0 "$path: holds no block"
    continue
  }
  set block [$chip getBlock]

  # Sort the instances into standard cells, tap and fill cells, and macros.
  # Taps and fill carry no logic, so they are kept out of the share.
  set cells 0
  set slvt 0
  set physical 0
  set physical_slvt 0
  set macros 0
  set other {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set is_slvt [string match *_SL $name]
    if {[$master isBlock]} {
      incr macros
    } elseif {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} $type]
              || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
      incr physical_slvt $is_slvt
    } elseif {[string match CORE* $type]} {
      incr cells
      incr slvt $is_slvt
    } else {
      dict incr other $type
    }
  }

  # Report the share against the limit
  set design [$block getName]
  if {[dict size $other] > 0} {
    result 0 "$design ($path): instances of unexpected master types: $other"
  }
  if {$cells == 0} {
    result 0 "$design ($path): no standard cells"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt share: %s: %d of %d standard cells are SLVT, %.1f%%" $design $slvt $cells $share]
  puts "slvt share: $design: not counted: $physical tap and fill cells ($physical_slvt SLVT), $macros macros"
  result [expr {$share <= $limit}] [format "%s SLVT share %.1f%% (limit %s%%) in %s" $design $share $limit $path]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
