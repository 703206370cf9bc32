# Bank scan shift mode

set bank_mode shift
source flow/constraints/bank.sdc
