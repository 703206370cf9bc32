# Packer constraints

# The sign-off mode files set packer_mode to func or shift before they source
# this file. The flow leaves it unset, so scan_en stays free and shift paths
# get hold repair.
if {![info exists packer_mode]} {
  set packer_mode flow
}

# Clocks
set clk_period 888.8
set ring_clk_period 5000.0
if {$packer_mode eq "shift"} {
  set clk_period 10000.0
  set ring_clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 27.0 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {clk ring_clk}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

# Repair targets
# Give the flow's repair a transition target under sign-off's 320 ps, since
# the slow library's own limit lies far above it, and a clock pin target under
# the 60 ps clock slew limit. Sign-off reads its own limits, not these. In run
# 12 the global routes made long nets up to 47% slower than the placement
# estimate that repair works on, so the target is 220 ps. A 114-load select
# net in a lane register reached 348 ps, so fan-out is bounded too.
if {$packer_mode eq "flow"} {
  set_max_transition 220 [current_design]
  set_max_transition -clock_path 50 [all_clocks]
  set_max_fanout 40 [current_design]
}

# Scan enable
if {$packer_mode eq "func"} {
  # Hold scan_en low, so every scan flop and clock gate takes its functional input.
  set_case_analysis 0 [get_ports scan_en]
}
if {$packer_mode eq "shift"} {
  # Hold scan_en high, so every scan flop shifts and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set inputs [get_ports -quiet {ingress*_valid ingress*_data* ingress*_tag* open_valid open_line* open_mask* egress_credit ring_in_valid ring_in_data* rst_n ring_rst_n scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4.0 [all_outputs]

# Port budgets from the mean register clock arrival
# Sign-off loads one corner at a time and times the budgets from the register
# nearest that corner's mean. The flow loads the slow and fast corners in one
# session, where at_mean_arrival picks the register nearest both means at
# once; in run 27 it timed the inputs 16 ps earlier at SS than sign-off did.
# The flow's hooks therefore define packer_budget_reference, which gives the
# inputs and the outputs each a register on the side of both means that makes
# their budgets at least as tight as sign-off's
# (flow/scripts/packer_budget_reference.tcl). Sign-off defines no such
# procedure and uses at_mean_arrival for both.
source /opt/signoff/sdc.tcl
if {[info commands packer_budget_reference] ne ""} {
  set core_in [packer_budget_reference clk input]
  set core_out [packer_budget_reference clk output]
  set ring_in [packer_budget_reference ring_clk input]
  set ring_out [packer_budget_reference ring_clk output]
} else {
  set core_in [at_mean_arrival clk]
  set core_out $core_in
  set ring_in [at_mean_arrival ring_clk]
  set ring_out $ring_in
}

# Ingress ports
set ingress_inputs [get_ports {ingress*_valid ingress*_data* ingress*_tag*}]
set_input_delay {*}$core_in -max 355.0 $ingress_inputs
set_input_delay {*}$core_in -min 0.0 $ingress_inputs
set_output_delay {*}$core_out -max 355.0 [get_ports ingress*_ready]
set_output_delay {*}$core_out -min 0.0 [get_ports ingress*_ready]

# Line open
set open_inputs [get_ports {open_valid open_line* open_mask*}]
set_input_delay {*}$core_in -max 445.0 $open_inputs
set_input_delay {*}$core_in -min 0.0 $open_inputs
set_output_delay {*}$core_out -max 445.0 [get_ports open_ready]
set_output_delay {*}$core_out -min 0.0 [get_ports open_ready]

# Line release
set_output_delay {*}$core_out -max 445.0 [get_ports release_*]
set_output_delay {*}$core_out -min 0.0 [get_ports release_*]

# Flit egress
set_input_delay {*}$core_in -max 400.0 [get_ports egress_credit]
set_input_delay {*}$core_in -min 0.0 [get_ports egress_credit]
set egress_outputs [get_ports {egress_valid egress_line* egress_data*}]
set_output_delay {*}$core_out -max 400.0 $egress_outputs
set_output_delay {*}$core_out -min 0.0 $egress_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_in -max 2500.0 $ring_inputs
set_input_delay {*}$ring_in -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_out -max 2500.0 $ring_outputs
set_output_delay {*}$ring_out -min 0.0 $ring_outputs

# Scan chains
# Chains run on the clock of their flops. The ring_clk chains are the top's
# last chain and the last chain of each bank. The tester gets a fifth of the
# shift period at each end.
set scan_budget [expr {$packer_mode eq "shift" ? 2000.0 : 400.0}]
set ring_chains [list 4]
for {set bank 0} {$bank < 8} {incr bank} {
  lappend ring_chains [expr {5 + 6 * $bank + 5}]
}
set scan_ports {core_in {} core_out {} ring_in {} ring_out {}}
foreach port [get_ports -quiet {scan_in* scan_out*}] {
  regexp {\[([0-9]+)\]} [get_name $port] -> chain
  set domain [expr {$chain in $ring_chains ? "ring" : "core"}]
  set side [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  dict lappend scan_ports ${domain}_$side $port
}
foreach domain {core ring} {
  set_input_delay {*}[set ${domain}_in] -max $scan_budget [dict get $scan_ports ${domain}_in]
  set_input_delay {*}[set ${domain}_in] -min 0.0 [dict get $scan_ports ${domain}_in]
  set_output_delay {*}[set ${domain}_out] -max $scan_budget [dict get $scan_ports ${domain}_out]
  set_output_delay {*}[set ${domain}_out] -min 0.0 [dict get $scan_ports ${domain}_out]
}

# Resets
# The raw resets are asynchronous and reach only their two-flop
# synchronizers. Bound the wire to one core cycle and drop the hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# Only the bridge handshake (through sync_2ff) and its held data cross
# between the clocks. Bound them to one core cycle, which keeps the held
# data settled well before the synchronized handshake selects it.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound for the way back from the ring.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the way back from the ring.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
