# Bank functional mode

set bank_mode func
source flow/constraints/bank.sdc
