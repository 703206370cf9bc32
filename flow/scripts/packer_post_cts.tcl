# Packer timing repair after the clock tree

# Read the constraints again with the tree built, so that port budgets count
# from the mean arrival at the top's registers. The registers' arrivals are
# measured on the placement's wire estimate: read before it, as up to run 27,
# the constraints took a far spare flop as the reference, which sat at the
# mean without wires and 16 ps before it once routed.
# packer_budget_reference.tcl picks one register for the inputs and one for
# the outputs, each on the side of both corners' means that keeps the flow's
# budgets at least as tight as sign-off's.
source $::env(PACKER_SCRIPTS)/packer_budget_reference.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PACKER_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Repair slew again, because the clock tree script clones the flit clock gate
# away from the scan_en branch that drives its test enable
repair_design

# Keep hold delay off the setup-critical branches of the inputs
source $::env(PACKER_SCRIPTS)/packer_port_split.tcl

# Repair setup and hold against the propagated clocks, then legalize
# Inputs with a minimum delay of 0 ps, timed from the register nearest the
# mean arrival, miss hold by the 5% OCV on both clock paths, about 40 ps at
# FF. The kit's HB4xp67 delay cell covers that in one cell where BUFx2 takes
# four, so the repair may use it.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
repair_timing_helper
detailed_placement
check_placement -verbose
