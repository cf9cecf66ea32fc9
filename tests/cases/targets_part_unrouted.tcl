# Routing of one signal net removed
# Expected miss: unrouted_nets

foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    puts "Removing the wire of [$net getName]"
    odb::dbWire_destroy [$net getWire]
    return
  }
}
error "no signal net is routed"
