# Timing on the global route

# Report the worst paths on the global route's parasitics, so that a
# layout is judged before detailed routing. The through-bus's second stage
# is reported apart, because its hop is the longest in the design.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
set bus_pins [get_pins -quiet -hierarchical u_wdb.wdb_out*/D]
puts "Through-bus second stage: [llength $bus_pins] data pins"
if { [llength $bus_pins] > 0 } {
  report_checks -path_delay max -to $bus_pins -digits 1
}
report_checks -path_delay min -digits 1

# Tie the always-on gates again before the database is written
# Reconnecting the enables drops the global routes of the 17 enable nets,
# and the detailed router then takes the database as not routed ("Global
# routing failed" in the fourth make signoff), so those nets are routed
# again incrementally.
if { $::route_opened_gates } {
  global_route -start_incremental
  close_always_on_gates
  global_route -end_incremental
}
