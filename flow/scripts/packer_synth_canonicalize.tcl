# Bank black boxes

# Drop the parameter that the SystemVerilog reader hangs on each bank
# instance (the name of an earlier generate loop). The bank has no
# parameters, and OpenROAD's Verilog reader rejects the netlist with it.
setparam -unset lane t:bank
