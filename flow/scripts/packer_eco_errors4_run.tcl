# ERRORS[4] on the base's final top

# Reads the base's final database, makes the change on its spare cells and
# routes the changed nets globally, for packer_eco_route.tcl to route them in
# detail with every other wire kept. No cell is added, moved, resized or
# given another threshold, so no threshold swaps follow.
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(PACKER_ERRORS4_SOURCE)
read_db $source_dir/6_final.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $source_dir/6_final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Record the cells, their places and masters
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Make the change with incremental global routing open, so that the
# router sees the new nets as they are created and gives them guides
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(PACKER_SCRIPTS)/packer_eco_errors4.tcl

# List the changed nets for the layout picture
set handle [open $::env(RESULTS_DIR)/errors4_nets.txt w]
puts $handle [join [lsort [dict keys $eco_touched]] "\n"]
close $handle

# Stop if any cell was added, removed, moved, resized or flipped
set cells_after {}
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
  error "eco errors4: the change moved, added or replaced a cell"
}

# Time the new paths on the base's parasitics, the new wires estimated
estimate_parasitics -placement
foreach net [lsort [dict keys $eco_touched]] {
  if {![string match eco_errors4_* $net]} {
    continue
  }
  set pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {$pin ne ""} {
    puts [format "eco errors4: %-28s setup %7.1f ps, hold %7.1f ps" $net \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
report_checks -through [get_nets eco_errors4_flag_next] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_nets eco_errors4_snapshot_next] -path_delay min -format full_clock_expanded -digits 1

# Route the changed nets globally, keeping every other net's guides
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
