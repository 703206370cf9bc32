# Packer slew ECO on the routed database

# Nets from the north strip to the spine cross a bank row, and their routes
# there run longer than the global routes promised, so a few drivers reach
# over sign-off's 320 ps (run 15: 8 pins at SS, up to 363 ps). The ECO
# sizes up the drivers of every pin over 280 ps on the extracted parasitics,
# routes the changed nets again and writes the routed database of the eco
# variant, whose finish and GDS stages then run as usual.
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(PACKER_ECO_SOURCE)
read_db $source_dir/5_route.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $source_dir/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $source_dir/6_final.spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_max_transition 280 [current_design]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Record each cell and the nets on its pins
set block [ord::get_db_block]
proc pin_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict lappend nets [[$iterm getNet] getName] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $nets
}
set before [pin_nets $block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# Size up the driver of each pin over the ECO's limit
# The resizer's own repair_design reads no extracted parasitics and, on
# incremental global routes, had not finished after 12 minutes, so the
# drivers are sized here directly. Drivers that are bank pins or ports stay.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set strong [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
set sized {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[dict exists $sized [get_full_name $cell]] || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master]} {
      continue
    }
    dict set sized [get_full_name $cell] $master
    replace_cell $cell $strong
  }
}
puts "packer eco: [dict size $sized] drivers sized up to BUFx12f"
dict for {name master} $sized {
  puts "  $name was $master"
}
detailed_placement
check_placement -verbose

# Route again every net whose pins changed or moved
set after [pin_nets $block]
set changed {}
dict for {name pins} $after {
  set touched [expr {![dict exists $before $name] || [lsort [dict get $before $name]] ne [lsort $pins]}]
  foreach pin $pins {
    if {$touched} {
      break
    }
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set now [$block findInst $inst]
    if {![dict exists $places $inst] || [dict get $places $inst] ne [list [$now getMaster] {*}[$now getLocation]]} {
      set touched 1
    }
  }
  if {$touched} {
    lappend changed $name
  }
}
puts "packer eco: [llength $changed] nets to route again"
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route the changed nets in detail, with the flow's own settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$route_args -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
