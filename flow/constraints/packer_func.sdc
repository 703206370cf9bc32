# Packer functional mode

set packer_mode func
source flow/constraints/packer.sdc
