# Bank routing view for the global router

# The global router takes no route over a hardened block on the layer just
# above the block's highest obstruction. The bank's abstract obstructs M1 to
# M6, so every top net that crosses a bank row went round through the 0.5 um
# strips that the abstract leaves open along the bank edges, some of them
# 190 um on M2 and M3 where 76 um of M7 over the bank would do (run 32a, nine
# ECO buffers at up to 587 ps of slew). The same M6 obstruction given as a
# top-level obstruction leaves M7 open to the router. While the global router
# works, each bank instance therefore takes a copy of the abstract without its
# M6 obstruction, named bank_route, and the top gets the removed M6 box over
# each bank. The detailed router sees the real abstract, on which M7 is free.
namespace eval packer_route_view {
  variable obstructions {}
}

# Write the copies of the bank's abstract and timing views
proc packer_route_view::write_views {folder} {
  set stream [open $::env(BANK_LEF)]
  set lines [split [read $stream] "\n"]
  close $stream
  set copy {}
  set in_obstruction 0
  set layer ""
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set layer ""
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    }
    if {$in_obstruction && $layer eq "M6"} {
      incr dropped
      continue
    }
    regsub {^MACRO bank$} $line {MACRO bank_route} line
    regsub {^END bank$} $line {END bank_route} line
    regsub {FOREIGN bank } $line {FOREIGN bank_route } line
    lappend copy $line
  }
  if {$dropped < 2} {
    error "packer route view: no M6 obstruction found in $::env(BANK_LEF)"
  }
  set stream [open $folder/bank_route.lef w]
  puts -nonewline $stream [join $copy "\n"]
  close $stream

  # Rename the cell in each corner's timing view
  foreach corner {slow fast} {
    set stream [open $::env(BANK_VIEWS)/bank_$corner.lib]
    set text [read $stream]
    close $stream
    if {[regsub {^library\(bank\)} $text {library(bank_route)} text] != 1
        || [regsub {\n  cell\("bank"\)} $text "\n  cell(\"bank_route\")" text] != 1} {
      error "packer route view: library or cell header not found in bank_$corner.lib"
    }
    set stream [open $folder/bank_route_$corner.lib w]
    puts -nonewline $stream $text
    close $stream
  }
}

# Give the banks the routing view and the top the M6 obstruction
proc packer_route_view::enter {} {
  variable obstructions
  set db [ord::get_db]
  set block [ord::get_db_block]
  set folder $::env(OBJECTS_DIR)
  if {[$db findMaster bank_route] ne "NULL"} {
    error "packer route view: the database already holds bank_route"
  }
  write_views $folder
  read_lef $folder/bank_route.lef
  foreach corner {slow fast} {
    read_liberty -corner $corner $folder/bank_route_$corner.lib
  }
  set view [$db findMaster bank_route]
  set layer [[$db getTech] findLayer M6]
  set boxes {}
  foreach box [[$db findMaster bank] getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bank"} {
      continue
    }
    set origin [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      if {$orient ni {R0 MX MY R180}} {
        error "packer route view: [$inst getName] has orientation $orient"
      }
      lappend obstructions [odb::dbObstruction_create $block $layer \
        [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] \
        [expr {[$origin xMin] + $x2}] [expr {[$origin yMin] + $y2}]]
    }
    if {![$inst swapMaster $view]} {
      error "packer route view: [$inst getName] did not take bank_route"
    }
    incr count
  }
  puts "packer route view: $count banks routed over M7, [llength $obstructions] M6 obstructions at the top"
}

# Give the banks their own abstract back
proc packer_route_view::leave {} {
  variable obstructions
  set db [ord::get_db]
  set block [ord::get_db_block]
  set bank [$db findMaster bank]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bank_route"} {
      if {![$inst swapMaster $bank]} {
        error "packer route view: [$inst getName] did not take bank back"
      }
      incr count
    }
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set obstructions {}

  # Drop the view's library, so that no later stage finds the copy
  odb::dbLib_destroy [[$db findMaster bank_route] getLib]
  puts "packer route view: $count banks back on their abstract"
}
