# Packer floorplan additions

# Place the banks, then turn every flop into a scan flop
source $::env(PACKER_SCRIPTS)/packer_banks.tcl
source $::env(PACKER_SCRIPTS)/scan_swap.tcl
