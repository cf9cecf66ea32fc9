# LVT cells swapped to SLVT until 40% of cells
# Expected miss: slvt_pct

set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  lappend cells $inst
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}

set goal [expr { int(0.4 * [llength $cells]) }]
foreach inst $cells {
  if { $slvt >= $goal } {
    break
  }
  set name [[$inst getMaster] getName]
  if { [string match *_L $name] } {
    set twin [$db findMaster [regsub {_L$} $name _SL]]
    if { $twin ne "NULL" } {
      $inst swapMaster $twin
      incr slvt
    }
  }
}
puts "$slvt of [llength $cells] cells are SLVT"
