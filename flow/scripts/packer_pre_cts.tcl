# Packer clock tree set-up

# Estimate clock wires on M5, where the trunk runs, rather than at the
# platform's mixed-layer figure, which is nearly three times as resistive
set_wire_rc -clock -layer M5
