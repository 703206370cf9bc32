# Packer clock tree set-up

# Estimate clock wires on M6, where the router is held to put them, rather
# than at the platform's mixed-layer figure, which is four times as resistive
set_wire_rc -clock -layer M6
