# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out (the grid analysis stops without it)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Estimate signal wires as M4. The top's timing rests on its long east-west
# nets in the north strip, which the global route runs on M4 and M6 with a
# share on M2 (run top-13). The platform's 32 ohm/um average overstates
# them, and M6 alone (11.9 ohm/um) understated the strip's longest hop by
# about 175 ps. Sign-off extracts the routed wires.
set_wire_rc -signal -layer M4
