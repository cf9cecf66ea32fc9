# Cell whose power pin is left open
# Expected miss: supply: 

foreach inst [$block getInsts] {
  if { [string match NAND2* [[$inst getMaster] getName]] } {
    set cell $inst
    break
  }
}
foreach iterm [$cell getITerms] {
  if { [[$iterm getMTerm] getSigType] eq "POWER" } {
    $iterm disconnect
  }
}
