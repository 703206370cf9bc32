# Gather return packer, top level
include = ["signoff/packer.limits.toml", "signoff/packer_bumps.toml", "signoff/packer_common.toml"]
design = "design.json"
patience = 4

[vars]
bank_views = "build/bank/results/asap7/bank/eco"

[files]
synth = "build/packer/results/asap7/packer/base/1_2_yosys.v"
odb = "build/packer/results/asap7/packer/eco/6_final.odb"
gds = "build/packer/results/asap7/packer/eco/6_final.gds"
