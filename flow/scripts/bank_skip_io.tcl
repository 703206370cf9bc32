# Bank spare cells and scan chains

# Make the spare groups first, so that their flops join the chains
source [file dirname [info script]]/bank_spares.tcl
source [file dirname [info script]]/scan_stitch.tcl
