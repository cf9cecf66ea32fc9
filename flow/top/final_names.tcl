# Names without stray escapes

# Rename the nets and cells whose names keep the backslash of an escaped
# bus bit. scan::unique_name drops the brackets of a name such as
# cfg_rsv_row\[14\] but not its backslashes, and the SPEF reader rejects
# the result, so the final report could not read back its own extraction.
proc final_plain_name { block name kind } {
  regsub -all {\\(?![\[\]])} $name {} plain
  set candidate $plain
  set index 0
  while { [$block find$kind $candidate] ne "NULL" } {
    incr index
    set candidate "${plain}_$index"
  }
  return $candidate
}

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [regexp {\\(?![\[\]])} [$net getName]] } {
    $net rename [final_plain_name $block [$net getName] Net]
    incr renamed
  }
}
foreach inst [$block getInsts] {
  if { [regexp {\\(?![\[\]])} [$inst getName]] } {
    $inst rename [final_plain_name $block [$inst getName] Inst]
    incr renamed
  }
}
puts "Renamed $renamed nets and cells with stray escapes"
