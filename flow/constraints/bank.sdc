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

# Group ports by clock
set ring_chain 5
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports {rst_n lane?_valid lane?_line* lane?_mask* lane?_data* open_* read_*}]
set core_outputs [get_ports {lane?_credit done_window* word_*}]
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set core_scan_inputs [get_ports $core_scan_in]
set core_scan_outputs [get_ports $core_scan_out]
set ring_scan_input [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_output [get_ports "scan_out\[$ring_chain\]"]

# Drive and load the ports
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $core_inputs $ring_inputs $core_scan_inputs $ring_scan_input [get_ports scan_en]]
set_load 4 [concat $core_outputs $ring_outputs $core_scan_outputs $ring_scan_output]

# Count port budgets from the mean clock arrival at the bank registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Leave 60% of the core period outside, for the top's wire of up to 470 um
set_input_delay {*}$core_clock -max [expr {0.60 * $clk_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.60 * $clk_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Give scan_en the whole period. It changes only between shift cycles at 10 ns,
# and both sign-off modes hold it constant, but the flow still buffers it.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Split the ring period evenly between the hop and the bank
set_input_delay {*}$ring_clock -max [expr {0.50 * $ring_clk_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_clk_period}] $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Split the period evenly on the scan ports, each on its chain's clock
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max [expr {0.50 * $ring_clk_period}] $ring_scan_input
set_input_delay {*}$ring_clock -min 0 $ring_scan_input
set_output_delay {*}$ring_clock -max [expr {0.50 * $ring_clk_period}] $ring_scan_output
set_output_delay {*}$ring_clock -min 0 $ring_scan_output

# Bound the bridge crossings to one core period. The holding registers stay stable for two
# synchronizer delays before the other side samples them, so only their skew needs a limit.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 888.8
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 888.8

# Drop hold checks between the asynchronous clocks, because the synchronizers absorb any skew
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
