# Scan inputs of two flops five places apart on one chain swapped
# Expected failure: the stitch report has

# Return the flop whose SI a net reaches, through buffers
proc next_flop { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return $inst
      }
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL" } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Take the hundredth scan flop
set count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100 } {
    set first $inst
    break
  }
}

# Walk five flops down the chain
set second $first
for { set step 0 } { $step < 5 } { incr step } {
  set next [next_flop [[$second findITerm QN] getNet]]
  if { $next eq "NULL" } {
    error "no flop follows [$second getName]"
  }
  set second $next
}

# Swap their scan inputs
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "Swapped SI of [$first getName] and [$second getName]"
