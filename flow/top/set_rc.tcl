# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out (the grid analysis stops without it)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Estimate signal wires as M6. The top's timing rests on its long east-west
# nets, which are routed in the M6 band over the partitions' RAM rows, and
# the platform's 32 ohm/um average makes each 190 um segment look three
# times as resistive as it will be. Short local nets barely change.
# Sign-off extracts the routed wires.
set_wire_rc -signal -layer M6
