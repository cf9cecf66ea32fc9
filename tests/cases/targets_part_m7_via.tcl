# Signal via from M6 up to M7
# Expected miss: signal_nets_above_M6: [0-9]* above 0

set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 } {
    break
  }
}
set core [$block getCoreArea]
set x [$core xCenter]
set y [$core yCenter]

set encoder [odb::dbWireEncoder]
if { [$net getWire] eq "NULL" } {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA67]
$encoder end
puts "VIA67 added to [$net getName]"
