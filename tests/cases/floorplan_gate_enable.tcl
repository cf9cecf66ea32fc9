# Clock gate whose test enable is tied low
# Expected miss: enables: SE of

foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] tie_gate_enable]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block gate_enable_low]
[$tie findITerm L] connect $net
set enable [$gate findITerm SE]
$enable disconnect
$enable connect $net
