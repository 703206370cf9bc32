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
