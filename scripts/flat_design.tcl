# Flat design loader

# Read the routed netlists of both levels and every level's parasitics into
# one sta session, with one corner and one mode. The bank is linked from its
# own netlist, never from its timing view.
source [file join [file dirname [info script]] check_common.tcl]

foreach variable {FLAT_CORNER FLAT_MODE FLAT_WORK FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    report inputs 0 "$variable is not set"
    finish
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set work [file normalize $::env(FLAT_WORK)]
file mkdir $work
if {$corner ni {SS TT FF}} {
  report inputs 0 "FLAT_CORNER is $corner, not SS, TT or FF"
  finish
}
if {$mode ni {func shift}} {
  report inputs 0 "FLAT_MODE is $mode, not func or shift"
  finish
}
puts "flat: $mode mode at $corner"

read_cell_libraries $corner $work

# Link the top with the bank's own netlist
read_verilog [required_file FLAT_BANK_NETLIST]
read_verilog [required_file FLAT_PACKER_NETLIST]
link_design packer
set banks [lsort [lmap cell [get_cells -filter "ref_name == bank" *] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  report inputs 0 "found [llength $banks] bank instances, not 8"
  finish
}

# Read each level's parasitics, the bank's once for each instance
read_spef [required_file FLAT_PACKER_SPEF]
set bank_spef [required_file FLAT_BANK_SPEF]
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# Constrain the mode with the clock trees built, from the project's root
set ::clock_tree_built 1
set packer_mode $mode
source flow/constraints/packer_$mode.sdc
set_propagated_clock [all_clocks]
