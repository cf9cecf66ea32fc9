# Scan input of one flop tied low
# Expected failure: broken after \d+ flops

# Take the hundredth scan flop
set count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100 } {
    set flop $inst
    break
  }
}

# Drive its SI from a tie cell instead of the chain
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $low
puts "Tied SI of [$flop getName] low"
