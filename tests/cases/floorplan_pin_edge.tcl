# Monitor data bit moved to the north edge
# Expected miss: pins: mon_data\[0\]

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set shape [lindex [[lindex [[$block findBTerm "mon_data\[0\]"] getBPins] 0] getBoxes] 0]
set x [expr { double([$shape xMin] + [$shape xMax]) / 2 / $dbu }]
set size [list [expr { double([$shape xMax] - [$shape xMin]) / $dbu }] [expr { double([$shape yMax] - [$shape yMin]) / $dbu }]]
place_pin -pin_name "mon_data\[0\]" -layer M5 -location [list $x [expr { double([$die yMax]) / $dbu }]] \
  -pin_size $size -force_to_die_boundary
