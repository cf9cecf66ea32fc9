# Chain broken at one scan input
# Expected miss: chains: chain

set count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100 } {
    [$inst findITerm SI] disconnect
    break
  }
}
