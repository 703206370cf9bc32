# Gather return packer, top level with the ERRORS[4] ECO
include = ["signoff/packer.limits.toml", "signoff/packer_bumps.toml", "signoff/packer_common.toml"]
design = "build/eco/src/design.json"
patience = 4

[vars]
bank_views = "build/bank/results/asap7/bank/eco"

# The ECO's own synthesis and its metal-only layout
[files]
synth = "build/packer/results/asap7/packer/errors4/1_2_yosys.v"
odb = "build/packer/results/asap7/packer/errors4/6_final.odb"
gds = "build/packer/results/asap7/packer/errors4/6_final.gds"

# The change is made in metal on spare cells of the base's final layout
[frozen]
start = "build/packer/results/asap7/packer/eco/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]

# The holding bit of ERRORS[4] is a spare flop beside the ring bridge, loaded
# and read like the bridge's own holding registers
[[crossing]]
scheme = "qualified"
from = ["spare_bridge_sdfhx1_1"]
reason = "ERRORS[4]'s holding bit, loaded under the keep term of up_hold and sampled on ring_clk by its snapshot bit only with the synchronized request's strobe, as up_data_ring samples up_hold"

# The patch changes the pins of 30 nets, tie nets included. The routing step
# also routes again the kept nets whose wire ends on their own pin at a
# gcell line (11 in release 1.1's base) and those that the router takes up
# beside changed ones (138 beside 215 changed nets in run 26), so 80 leaves
# room for about 40 of those, and an ECO that routes everything again fails.
[[goal]]
figure = "nets_rerouted"
max = 80
