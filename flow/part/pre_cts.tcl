# Clock wires and gates before the tree

# Estimate clock wires as M5, where the tree is routed
set_wire_rc -clock -layer M5

source flow/common/open_gates.tcl
open_always_on_gates

# Give each RAM's clock gate an ICGx4 ahead of the tree. An ICGx1 drove the
# RAM's clock pin with up to 629 ps of slew at the slow corner (run
# part-15), and the tree builder, which sees that branch as the slowest,
# delays the others to it unless its balancing is off (see CTS_ARGS).
set icg_x4 [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "*u_ram/u_gate.u_icg" [$inst getName]] } {
    $inst swapMaster $icg_x4
  }
}
