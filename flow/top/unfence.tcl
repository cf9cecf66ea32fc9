# Fences off after global placement

# The fences only guide global placement. Repair and clock buffers join no
# fence, so legalisation would move them out of the fenced areas.
set block [ord::get_db_block]
set count 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if { $region ne "NULL" && [llength [$region getGroups]] == 0 } {
    odb::dbRegion_destroy $region
  }
  incr count
}
puts "Removed $count fences"
