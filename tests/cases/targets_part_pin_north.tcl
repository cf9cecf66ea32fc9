# Command bit moved to the north edge
# Expected miss: phy_pins_off_south

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set shape [lindex [[lindex [[$block findBTerm "phy_cmd\[0\]"] getBPins] 0] getBoxes] 0]
set x [expr { double([$shape xMin] + [$shape xMax]) / 2 / $dbu }]
set size [list [expr { double([$shape getDX]) / $dbu }] [expr { double([$shape getDY]) / $dbu }]]
place_pin -pin_name "phy_cmd\[0\]" -layer M5 -location [list $x [expr { double([$die yMax]) / $dbu }]] \
  -pin_size $size -force_to_die_boundary
