# Packer power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the strips
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh over the whole die
# M7 runs over the banks and lands on their M6 supply pins. M8 and M9 carry
# the current from the bumps, which sit on a 40 um grid centred on the die.
# Straps of both nets come every 10 um, placed so that each 20 um pad covers
# two straps of its own net, 2.5 um either side of the bump centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
proc bump_origin {length} {
  expr {($length - 40.0 * floor(($length - 20.0) / 40.0)) / 2}
}
proc strap_offset {origin} {
  expr {fmod($origin - 2.5 - 1.0 + 100.0, 10.0)}
}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 \
  -offset [strap_offset [bump_origin $die_height]] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 \
  -offset [strap_offset [bump_origin $die_width]] -extend_to_boundary

# Join the layers
# Vias from M6 to M7 and from M8 to M9 get a wider cut pitch, because the
# default arrays break the V6 spacing rule and the M9 via enclosure.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land the mesh on the bank supply pins
define_pdn_grid -name bank_grid -macro -cells bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
