# Packer scan shift mode

set packer_mode shift
source flow/constraints/packer.sdc
