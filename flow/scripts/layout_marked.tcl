# Layout picture with marks

# The session reads the database and its slow corner timing, then runs this
# file again inside a headless view (openroad -exit, QT_QPA_PLATFORM=offscreen).
if {![info exists ::marked_view]} {
  set ::marked_view 1

  # Check the inputs
  foreach variable {IMAGE_ODB IMAGE_SDC IMAGE_SPEF IMAGE_PNG SLOW_LIB_FILES} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
      error "layout marked: $variable is not set"
    }
  }
  set inputs [list $::env(IMAGE_ODB) $::env(IMAGE_SDC) $::env(IMAGE_SPEF) {*}$::env(SLOW_LIB_FILES)]
  if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) ne ""} {
    lappend inputs $::env(IMAGE_NETS)
  }
  foreach input $inputs {
    if {![file readable $input]} {
      error "layout marked: $input is missing"
    }
  }

  # Read the design at the slow corner alone
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(IMAGE_ODB)
  read_sdc $::env(IMAGE_SDC)
  read_spef $::env(IMAGE_SPEF)

  # Report the worst setup path
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "layout marked: no constrained setup path"
  }
  set path [lindex $paths 0]
  set endpoint [get_property $path endpoint]
  set slack [format "%.2f %s" [get_property $path slack] [sta::unit_scale_abbrev_suffix time]]
  puts "layout marked: worst setup path from [get_full_name [get_property $path startpoint]]\
    to [get_full_name $endpoint], slack $slack"

  # Keep the endpoint's place for its label
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $endpoint]
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
  } else {
    set box [[$block findBTerm [get_full_name $endpoint]] getBBox]
  }
  set ::marked_path_label [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] \
    "worst setup $slack"]

  file delete -force $::env(IMAGE_PNG)
  gui::show "source [info script]" false
  if {![file exists $::env(IMAGE_PNG)]} {
    error "layout marked: no picture written to $::env(IMAGE_PNG)"
  }
} else {
  set block [ord::get_db_block]
  gui::fit

  # Show cell outlines, labels and the data path
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Timing Path/Data path" visible true

  # Mark the spare cells in yellow
  set spares 0
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_} $name -> group]} {
      continue
    }
    gui::highlight_inst $name 1
    incr spares
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$spares == 0} {
    error "layout marked: no spare cells in the design"
  }

  # Name each group, and ring those too small to see at this scale
  # The view has no command to draw a circle, so the ring is a label of a
  # large circle character.
  set die [$block getDieArea]
  set resolution [expr {[ord::dbu_to_microns [$die dx]] / 2000.0}]
  set right [ord::dbu_to_microns [$die xMax]]
  dict for {group box} $groups {
    lassign [lmap corner $box {ord::dbu_to_microns $corner}] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set radius [expr {max($x1 - $x0, $y1 - $y0) / 2}]
    if {$radius < 15 * $resolution} {
      add_label -position [list $x $y] -anchor center -color yellow -size 30 "\u25ef"
      set radius [expr {20 * $resolution}]
    }
    if {$x < $right - 100 * $resolution} {
      add_label -position [list [expr {$x + 0.7 * $radius}] [expr {$y + 0.7 * $radius}]] \
        -anchor "bottom left" -color yellow -size 18 $group
    } else {
      add_label -position [list [expr {$x - 0.7 * $radius}] [expr {$y + 0.7 * $radius}]] \
        -anchor "bottom right" -color yellow -size 18 $group
    }
  }
  puts "layout marked: $spares spare cells marked in [dict size $groups] groups"

  # Mark the listed nets in cyan
  if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) ne ""} {
    set channel [open $::env(IMAGE_NETS)]
    set names [split [read $channel] "\n"]
    close $channel
    set nets 0
    foreach name $names {
      set name [string trim $name]
      if {$name eq ""} {
        continue
      }
      if {[$block findNet $name] eq "NULL"} {
        error "layout marked: net $name not found"
      }
      gui::highlight_net $name 2
      incr nets
    }
    if {$nets == 0} {
      error "layout marked: $::env(IMAGE_NETS) names no net"
    }
    puts "layout marked: $nets nets marked"
  } else {
    puts "layout marked: no net list given"
  }

  # Draw the worst setup path's data path in red
  gui::show_worst_path -setup
  lassign $::marked_path_label x y text
  add_label -position [list $x $y] -anchor "top left" -color red -size 18 $text

  # Write about 2,000 pixels across the die
  save_image -resolution $resolution $::env(IMAGE_PNG)
  puts "layout marked: wrote $::env(IMAGE_PNG)"
}
