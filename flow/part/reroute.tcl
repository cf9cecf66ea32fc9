# Route again the nets at the detailed router's last markers

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Collect the signal nets named in the router's report
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $report] } {
  utl::error FLW 970 "No detailed route report $report."
}
set input [open $report]
set text [read $input]
close $input
set nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net eq "NULL" } {
    utl::error FLW 971 "The router's report names net $name, which the database does not have."
  }
  if { [$net getSigType] eq "SIGNAL" } {
    dict set nets $name $net
  }
}
set markers [regexp -all {violation type:} $text]
puts "Reroute: $markers markers in the first routes, on [dict size $nets] signal nets"

# Leave the database as routed when the router left nothing
if { [dict size $nets] == 0 } {
  if { $markers > 0 } {
    utl::error FLW 972 "The router left $markers markers on supply nets alone."
  }
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Take the marked nets' wires out and route them again. The layer reserve
# is the global route's own, from the partition's route hook.
set_global_routing_layer_adjustment M2-M6 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
dict for {name net} $nets {
  puts "Reroute: $name"
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_reroute.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
