# Clock wires and gates before the tree

# Estimate clock wires as M5, where the trunk and the tree are routed
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] .. common open_gates.tcl]
open_always_on_gates
