# Clock gates in shift mode

# The shift constraints hold the SE pin of every clock gate at 1, and the
# timer then passes no clock through the gate, as it does for a tied ENA,
# so no register would be timed. Drive each SE from a live gate enable
# instead. This must run before the SDC is read, because the timer keeps a
# pin's arcs disabled once it has held the pin constant. The session is
# not saved.
proc open_test_enables { } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "ICG*" [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  if { ![llength $gates] } {
    utl::error FLW 975 "No clock gate to open."
  }
  set tied [tied_clock_gates]
  set live NULL
  foreach inst $gates {
    if { $inst ni $tied } {
      set live [[$inst findITerm ENA] getNet]
      break
    }
  }
  if { $live eq "NULL" } {
    utl::error FLW 976 "No clock gate has a live enable to lend."
  }
  foreach inst $gates {
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $live
  }
  puts "Opened the test enables of [llength $gates] clock gates, from [$live getName]"
}
