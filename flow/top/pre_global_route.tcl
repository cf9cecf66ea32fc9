# Routing reserve before global routing

# Keep 15% of each layer's tracks in reserve instead of the platform's 25%
set_global_routing_layer_adjustment M2-M7 0.15

# Keep no M4 reserve along each RAM's pin edge, where the RAM has a pin on
# every M4 track, as in the partition
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr { round(1.5 * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(TOP_RAM_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" } {
      set pin [$iterm getBBox]
      break
    }
  }
  if { abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax]) } {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  set region [list [expr { double($edge - $margin) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double($edge + $margin) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  set_global_routing_region_adjustment $region -layer M4 -adjustment 0
  puts [format "No M4 reserve along the pins of %s at x %.2f um" [$inst getName] [expr { double($edge) / $dbu }]]
}
