# Placement blockages over the partitions

# Block standard cells over the partitions, as over any macro, for repair
# and legalisation. The blockages come after global placement: the macro
# placer counts them on top of the macros and stops (MPL-0065), and the
# global placer counts them into every fence and diverges (GPL-0304).
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(TOP_PART_MASTER) } {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
}
puts "Placement blockages over $count partitions"
