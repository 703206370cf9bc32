# Bank port budgets

# Each group gives the delay outside the bank in ps, late and early, counted
# from the clock edge at the bank's port registers. The file that sources this
# one sets clk_period and ring_clk_period first, so the shift mode's 10 ns
# periods scale every budget.

# Leave 65% of the core period outside, for the top's wire of up to 470 um
# and the logic around the top's port registers
set core_budget [expr {0.65 * $clk_period}]

# Split the ring period evenly between the hop and the bank
set ring_budget [expr {0.50 * $ring_clk_period}]

# Leave 70% of the period outside on the scan ports, each on its chain's
# clock, since a path from the top's scan port or another bank's chain meets
# only the first or last scan flop inside the bank
set core_scan_budget [expr {0.70 * $clk_period}]
set ring_scan_budget [expr {0.50 * $ring_clk_period}]

# Drive every input from a BUFx4 and load every output with 4 fF
set port_driver BUFx4_ASAP7_75t_R
set port_load 4

set bank_budgets [dict create]

# Core inputs
dict set bank_budgets lanes [dict create ports {lane?_valid lane?_line* lane?_mask* lane?_data*} \
  clock clk direction input late $core_budget early 0 driver $port_driver]
dict set bank_budgets open [dict create ports {open_*} \
  clock clk direction input late $core_budget early 0 driver $port_driver]
dict set bank_budgets read [dict create ports {read_*} \
  clock clk direction input late $core_budget early 0 driver $port_driver]

# Core outputs
dict set bank_budgets credits [dict create ports {lane?_credit} \
  clock clk direction output late $core_budget early 0 load $port_load]
dict set bank_budgets done_window [dict create ports {done_window*} \
  clock clk direction output late $core_budget early 0 load $port_load]
dict set bank_budgets word [dict create ports {word_*} \
  clock clk direction output late $core_budget early 0 load $port_load]

# Register ring
dict set bank_budgets ring_in [dict create ports {ring_in_*} \
  clock ring_clk direction input late $ring_budget early 0 driver $port_driver]
dict set bank_budgets ring_out [dict create ports {ring_out_*} \
  clock ring_clk direction output late $ring_budget early 0 load $port_load]

# Scan chains, each on the clock of its flops
dict set bank_budgets scan_in [dict create ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]} \
  clock clk direction input late $core_scan_budget early 0 driver $port_driver]
dict set bank_budgets scan_out [dict create ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]} \
  clock clk direction output late $core_scan_budget early 0 load $port_load]
dict set bank_budgets ring_scan_in [dict create ports {scan_in[5]} \
  clock ring_clk direction input late $ring_scan_budget early 0 driver $port_driver]
dict set bank_budgets ring_scan_out [dict create ports {scan_out[5]} \
  clock ring_clk direction output late $ring_scan_budget early 0 load $port_load]

# Give scan_en the whole period. It changes only between shift cycles at 10 ns,
# and both sign-off modes hold it constant, but the flow still buffers it.
dict set bank_budgets scan_enable [dict create ports {scan_en} \
  clock clk direction input late 0 early 0 driver $port_driver]

# Resets
dict set bank_budgets reset [dict create ports {rst_n} \
  clock clk direction input late $core_budget early 0 driver $port_driver]
dict set bank_budgets ring_reset [dict create ports {ring_rst_n} \
  clock ring_clk direction input late $ring_budget early 0 driver $port_driver]
