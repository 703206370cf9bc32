# Timing repair after the clock tree

# Read the constraints again with the tree built, so that port budgets count
# from the mean arrival at the bank registers
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold against the propagated clocks, then legalize
# Every input pin register needs hold buffers, because the port budgets start
# at 0 ps, so the buffer limit is twice the default.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
