# Clock wires and gates before the tree

# Estimate clock wires as M5, where the tree is routed
set_wire_rc -clock -layer M5

source flow/common/open_gates.tcl
open_always_on_gates
