# Route again the nets at the detailed router's last markers
#
# Not in the flow. On run part-30's detailed route it ended with the same
# 2 markers at channel 3's RAM pin that it set out to remove, which the
# pin via stage (pin_via.tcl) now mends (runs/part-31.rst).
#
# Runs between the detailed route and the fill cells, on 5_2_route.odb,
# and writes it back. The first route's report is kept as
# 5_route_drc_first.rpt, and the router's report after the reroute takes
# the name 5_route_drc.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 4_cts.sdc
set block [ord::get_db_block]

# Collect the signal nets named in the router's report
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set first $::env(REPORTS_DIR)/5_route_drc_first.rpt
if { ![file exists $report] } {
  utl::error FLW 970 "No detailed route report $report."
}
file copy -force $report $first
set report $first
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
# The detailed route stage's own settings
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
  OR_SEED -or_seed OR_K -or_k dbProcessNode -db_process_node} {
  if { [env_var_exists_and_non_empty $var] } {
    lappend arguments $flag $::env($var)
  }
}
detailed_route {*}$arguments
if { ![design_is_routed] } {
  utl::error FLW 973 "The reroute left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
