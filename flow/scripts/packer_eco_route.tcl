# Packer ECO detailed route

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
set block [ord::get_db_block]

# Segments and vertices of a wire, by layer
proc wire_walk {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  set segments {}
  set vertices {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne "" && $last ne $point} {
        lappend segments [list [$layer getName] {*}$last {*}$point]
      }
      lappend vertices [list $layer {*}$point]
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$layer ne "" && [$layer getName] eq [[$via getTopLayer] getName]} {
        set layer [$via getBottomLayer]
      } else {
        set layer [$via getTopLayer]
      }
    }
  }
  return [list $segments $vertices]
}

# Each routed net's wire as text, and the wire length by layer, um
proc wire_state {block} {
  set texts {}
  set lengths {}
  set micron [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    lassign [wire_walk [$net getWire]] segments
    dict set texts [$net getName] $segments
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  dict for {layer length} $lengths {
    dict set lengths $layer [expr {double($length) / $micron}]
  }
  return [list $texts $lengths]
}
lassign [wire_state $block] texts_before lengths_before

# With PACKER_ECO_KEEP_WIRES set to 1, as in the ERRORS[4] change, save
# every wire, to give back after the route those of kept nets that the
# router took up away from the change (packer_eco_keep.tcl)
set keep_wires [expr {[info exists ::env(PACKER_ECO_KEEP_WIRES)] && $::env(PACKER_ECO_KEEP_WIRES) eq "1"}]
if {$keep_wires} {
  source $::env(PACKER_SCRIPTS)/packer_eco_keep.tcl
  set keep_saved [packer_eco_keep::save $block]
}

# Rip up the kept wires that end on a pin exactly at a gcell line
# The detailed router cuts its work into boxes on gcell lines. When a kept
# wire has a vertex on such a line over a pin of its own net, and the pin's
# access point lies across the line, the box on the wire's side finds the pin
# but none of its access points, and the router stops with DRT-1231 as soon
# as it opens that box (runs 21 and 22a). Such nets are routed again.
set grid [$block getGCellGrid]
set x_lines {}
set y_lines {}
foreach x [$grid getGridX] {
  dict set x_lines $x 1
}
foreach y [$grid getGridY] {
  dict set y_lines $y 1
}
set boundary_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  lassign [wire_walk [$net getWire]] segments vertices
  foreach vertex $vertices {
    lassign $vertex layer x y
    set on_x [dict exists $x_lines $x]
    set on_y [dict exists $y_lines $y]
    if {!$on_x && !$on_y} {
      continue
    }
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        if {[$pin_layer getName] ne [$layer getName] || $x < [$rect xMin] || $x > [$rect xMax]
            || $y < [$rect yMin] || $y > [$rect yMax]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set access {}
        foreach point [$iterm getPrefAccessPoints] {
          lassign [$point getPoint] point_x point_y
          lappend access [list [expr {$inst_x + $point_x}] [expr {$inst_y + $point_y}]]
        }
        if {$access eq ""} {
          lappend access [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        }
        foreach point $access {
          lassign $point access_x access_y
          if {($on_x && $access_x != $x) || ($on_y && $access_y != $y)} {
            dict set boundary_nets [$net getName] \
              "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at ($x, $y) on [$layer getName]"
          }
        }
      }
    }
  }
}
dict for {name pin} $boundary_nets {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  puts "packer eco route: $name ripped up, its wire ends on $pin"
}
puts "packer eco route: [dict size $boundary_nets] kept nets end on a pin at a gcell line"

# Route in detail, with the flow's own settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args -verbose 1

# Count the router's violations left
set stream [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "packer eco route: $violations violations left"

if {$keep_wires} {
  packer_eco_keep::restore $block $keep_saved
}

# Report the nets routed again and the wire kept
lassign [wire_state $block] texts_after lengths_after
set rerouted 0
set kept_lengths {}
dict for {name segments} $texts_before {
  if {![dict exists $texts_after $name] || [dict get $texts_after $name] ne $segments} {
    incr rerouted
    continue
  }
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict incr kept_lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}
set unrouted 0
dict for {name segments} $texts_before {
  if {![dict exists $texts_after $name]} {
    incr unrouted
  }
}
puts "packer eco route: [dict size $texts_before] nets came with wires, [expr {[dict size $texts_before] - $rerouted}] kept them and $rerouted were routed again"
puts "packer eco route: [expr {[dict size $texts_after] - [dict size $texts_before] + $unrouted}] nets came without wires, $unrouted nets left without"

# Stop on any net of two or more pins that has no wire, new nets included
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {$open_nets ne ""} {
  error "packer eco route: [llength $open_nets] nets of two or more pins have no wire: [lrange $open_nets 0 19]"
}
puts [format "packer eco route: %-6s %12s %12s %12s" layer "before, um" "after, um" "kept, um"]
foreach layer [lsort [dict keys $lengths_after]] {
  set kept 0.0
  if {[dict exists $kept_lengths $layer]} {
    set kept [expr {double([dict get $kept_lengths $layer]) / [$block getDbUnitsPerMicron]}]
  }
  set before 0.0
  if {[dict exists $lengths_before $layer]} {
    set before [dict get $lengths_before $layer]
  }
  puts [format "packer eco route: %-6s %12.1f %12.1f %12.1f" $layer $before [dict get $lengths_after $layer] $kept]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_grt.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
