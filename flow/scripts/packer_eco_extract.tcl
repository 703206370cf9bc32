# Extract the ECO's routed database for the threshold swaps that follow
#
# extract_parasitics drops the router's patches from the wires, so the
# database is only read here, never written: packer_eco_vt.tcl reads the
# parasitics from this session's SPEF and writes the database itself.
source $::env(SCRIPTS_DIR)/load.tcl
set source_file $::env(PACKER_VT_SOURCE)
read_db $source_file
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $source_file].spef
