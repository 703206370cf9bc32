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

# The patch changes the pins of 32 nets, tie nets included. The routing step
# also routes again the kept nets whose wire ends on their own pin at a gcell
# line, and the router takes up kept nets wherever a pin's access point
# moves. The route gives their saved wires back to those that lie more than
# 1 um from new wiring, so 80 leaves room for the rest, and an ECO that routes
# everything again fails.
[[goal]]
figure = "nets_rerouted"
max = 80
