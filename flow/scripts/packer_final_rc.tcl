# Packer final report set-up

# Give M8 and M9 the resistance of the extraction rules, because the platform
# leaves it at zero and the grid analysis then stops
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
