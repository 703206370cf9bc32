# Bank partition constraints

# The sign-off mode files set bank_mode to func or shift before they source this file.
# The flow leaves it unset, so scan_en stays free and shift paths get hold repair.
if {![info exists bank_mode]} {
  set bank_mode flow
}

# Core and ring clocks
set clk_period 888.8
set ring_clk_period 5000.0
if {$bank_mode eq "shift"} {
  set clk_period 10000.0
  set ring_clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Give the flow's repair a transition target under sign-off's 320 ps. The
# library limit at the slow corner lies far above it, so repair alone left a
# 98-load net at 355 ps. Sign-off reads its own limit, not this one.
if {$bank_mode eq "flow"} {
  set_max_transition 270 [current_design]
}

# Hold scan_en low in functional mode, so the scan muxes pass functional data
if {$bank_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Hold scan_en high in shift mode, so only the scan chains are timed
if {$bank_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files 10% each way, because they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive the clocks
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

# Count port budgets from the mean clock arrival at the bank registers
source /opt/signoff/sdc.tcl
set port_clocks [dict create clk [at_mean_arrival clk] ring_clk [at_mean_arrival ring_clk]]

# Drive, load and budget each port group
source flow/constraints/bank_budgets.tcl
dict for {group budget} $bank_budgets {
  set ports [get_ports [dict get $budget ports]]
  set reference [dict get $port_clocks [dict get $budget clock]]
  if {[dict get $budget direction] eq "input"} {
    set_driving_cell -lib_cell [dict get $budget driver] -pin Y $ports
    set_input_delay {*}$reference -max [dict get $budget late] $ports
    set_input_delay {*}$reference -min [dict get $budget early] $ports
  } else {
    set_load [dict get $budget load] $ports
    set_output_delay {*}$reference -max [dict get $budget late] $ports
    set_output_delay {*}$reference -min [dict get $budget early] $ports
  }
}

# Bound the bridge crossings to one core period. The holding registers stay stable for two
# synchronizer delays before the other side samples them, so only their skew needs a limit.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 888.8
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 888.8

# Drop hold checks between the asynchronous clocks, because the synchronizers absorb any skew
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
