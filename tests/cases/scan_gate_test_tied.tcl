# Test enable of one channel clock gate tied low
# Expected failure: chain \d+: marker

# Find the checker's clock gate in channel 1
set gate [$block findInst {g_chan\[1\].u_chan/u_gate_check.u_icg}]
if { $gate eq "NULL" } {
  error "clock gate of channel 1's checker not found"
}

# Leave the chains whole, so that only the simulation sees the shut gate
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "Tied SE of [$gate getName] low"
