# Kept wires of a metal-only ECO
#
# The detailed router computes every pin's access again in each run, and
# takes up a kept wire wherever its pin's access point has moved, most often
# far from any change. save copies each routed net's wire into a wire of its
# own, held by the block and attached to no net, before the route. After the
# route, restore gives each kept net that was routed again its saved wire
# back, unless the saved wire comes within margin of a wire that is new:
# the wire of a net that had none before the route (the ECO's changed nets)
# or that of a net routed again whose old wire is not given back. That is
# settled until no more nets change side, so that around every wire given
# back all wiring is the base layout's, which was clean. The cells do not
# change in a metal-only ECO, so the cells around it are the base's too.
namespace eval packer_eco_keep {
  # um, chosen far wider than the metal layers' spacing rules; sign-off's
  # routing and DRC checks judge the result
  variable margin 1.0
  # um, the side of the bins that the search sorts rectangles into
  variable bin 10.0
}

# The wire's encoding: operation codes and data, entry by entry
proc packer_eco_keep::code {wire} {
  set code {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

# A wire's segments and via points as rectangles in um, from wire_walk
proc packer_eco_keep::rects {wire micron} {
  lassign [wire_walk $wire] segments vertices
  set rects {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    lappend rects [list [expr {min($x0, $x1) / double($micron)}] [expr {min($y0, $y1) / double($micron)}] \
      [expr {max($x0, $x1) / double($micron)}] [expr {max($y0, $y1) / double($micron)}]]
  }
  foreach vertex $vertices {
    lassign $vertex layer x y
    set x [expr {$x / double($micron)}]
    set y [expr {$y / double($micron)}]
    lappend rects [list $x $y $x $y]
  }
  return $rects
}

# Copy every routed signal and clock wire; returns a dict of net name to
# {copy encoding}
proc packer_eco_keep::save {block} {
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set copy [odb::dbWire_create $block]
    $copy append $wire
    set code [code $wire]
    if {[code $copy] ne $code} {
      error "packer eco keep: the copy of [$net getName]'s wire differs from it"
    }
    dict set saved [$net getName] [list $copy $code]
  }
  puts "packer eco keep: [dict size $saved] wires saved"
  return $saved
}

# Add rectangles, grown by margin, to a bin map
proc packer_eco_keep::add {map_name rects margin} {
  upvar $map_name map
  variable bin
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    for {set i [expr {int(floor(($x0 - $margin) / $bin))}]} {$i <= int(floor(($x1 + $margin) / $bin))} {incr i} {
      for {set j [expr {int(floor(($y0 - $margin) / $bin))}]} {$j <= int(floor(($y1 + $margin) / $bin))} {incr j} {
        dict lappend map $i,$j $grown
      }
    }
  }
}

# Whether any rectangle touches a grown rectangle of the map
proc packer_eco_keep::hits {map_name rects} {
  upvar $map_name map
  variable bin
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    for {set i [expr {int(floor($x0 / $bin))}]} {$i <= int(floor($x1 / $bin))} {incr i} {
      for {set j [expr {int(floor($y0 / $bin))}]} {$j <= int(floor($y1 / $bin))} {incr j} {
        if {![dict exists $map $i,$j]} {
          continue
        }
        foreach grown [dict get $map $i,$j] {
          lassign $grown gx0 gy0 gx1 gy1
          if {$x0 <= $gx1 && $x1 >= $gx0 && $y0 <= $gy1 && $y1 >= $gy0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Give the saved wires back where the rule above allows; returns
# {kept given_back routed_again}
proc packer_eco_keep::restore {block saved} {
  variable margin
  set micron [$block getDbUnitsPerMicron]
  set map {}
  set new_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"
        || [dict exists $saved [$net getName]]} {
      continue
    }
    add map [rects [$net getWire] $micron] $margin
    incr new_nets
  }
  # Kept nets whose wire the route changed in any way
  set candidates {}
  set kept 0
  dict for {name entry} $saved {
    lassign $entry copy code
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && [code $wire] eq $code} {
      incr kept
      continue
    }
    dict set candidates $name [rects $copy $micron]
  }
  puts "packer eco keep: $new_nets nets came without wires, $kept kept nets kept theirs, [dict size $candidates] were routed again"
  # A candidate whose saved wire comes near new wiring stays routed again,
  # and its new wire is new wiring too
  set rejected {}
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name rects} $candidates {
      if {[dict exists $rejected $name] || ![hits map $rects]} {
        continue
      }
      dict set rejected $name 1
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        add map [rects $wire $micron] $margin
      }
      set changed 1
    }
  }
  set given 0
  dict for {name rects} $candidates {
    if {[dict exists $rejected $name]} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set copy [lindex [dict get $saved $name] 0]
    $copy attach $net
    if {[code [$net getWire]] ne [lindex [dict get $saved $name] 1]} {
      error "packer eco keep: $name's wire given back differs from its saved wire"
    }
    dict set saved $name [list NULL [lindex [dict get $saved $name] 1]]
    incr given
  }
  # Free the copies not given back; each draws ODB-0062, as it has no net
  suppress_message ODB 62
  dict for {name entry} $saved {
    set copy [lindex $entry 0]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy $copy
    }
  }
  unsuppress_message ODB 62
  puts "packer eco keep: $given wires given back, [dict size $rejected] nets stay routed again (within $margin um of new wiring)"
  foreach name [lsort [dict keys $rejected]] {
    puts "packer eco keep: routed again: $name"
  }
  return [list $kept $given [dict size $rejected]]
}
