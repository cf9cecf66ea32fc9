# Signal wire on M8
# Expected miss: signal_nets_on_M8_M9: [0-9]* above 0

foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 } {
    break
  }
}
set core [$block getCoreArea]
set x [$core xCenter]
set y [$core yCenter]

# Append to the net's routing, or start it on an unrouted base
set encoder [odb::dbWireEncoder]
if { [$net getWire] eq "NULL" } {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr { $x + 2000 }] $y
$encoder end
puts "M8 wire added to [$net getName]"
