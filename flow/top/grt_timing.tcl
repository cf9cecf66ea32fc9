# Top timing on a global route of the tree database

# The flow's own report after global routing runs with the always-on gates
# tied, where the timer passes no clock to their registers. This session
# opens them before anything is timed, routes globally and times the
# extracted global route at the slow corner.
set top_flow_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join $top_flow_dir .. common open_gates.tcl]
open_always_on_gates

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set borrowed [[lindex $::always_on_gates 0 0] getNet]
set borrowed_pins {}
foreach iterm [$borrowed getITerms] {
  if { [[$iterm getMTerm] getName] eq "ENA" } {
    lappend borrowed_pins [string map {\\ ""} "[[$iterm getInst] getName]/ENA"]
  }
}
set_false_path -to [get_pins $borrowed_pins]

# Route as the route stage does
source [file join $top_flow_dir pre_global_route.tcl]
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10 -resistance_aware
estimate_parasitics -global_routing

# Summary
puts "Global-route timing at the slow corner, gates open"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Through-bus hops
set stage1 [get_pins -quiet -hierarchical u_wdb.stage1*/D]
set stage2 [get_pins -quiet -hierarchical u_wdb.wdb_out*/D]
puts "Through-bus: [llength $stage1] stage-1 and [llength $stage2] stage-2 data pins"
if { [llength $stage1] != 512 || [llength $stage2] != 512 } {
  utl::error FLW 970 "The through-bus's stage registers were not found."
}
puts "Input hop"
report_checks -path_delay max -from [get_ports wdb_in*] -to $stage1 -digits 1
puts "Middle hop"
report_checks -path_delay max -from [get_pins -hierarchical u_wdb.stage1*/CLK] -to $stage2 \
  -fields {slew cap input_pins nets} -digits 1

# Take a hop's worst path apart by net: the guides' length by layer and
# the layer changes
proc grt_path_layers { label path } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set seen [dict create]
  puts "$label by net: guide length by layer (um), layer changes"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { $pin eq "NULL" || $pin eq "" || [get_property $pin is_port] } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [dict exists $seen [get_full_name $net]] } {
      continue
    }
    dict set seen [get_full_name $net] 1
    set lengths [dict create]
    set changes 0
    set last ""
    foreach guide [[sta::sta_to_db_net $net] getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set length [expr { double(max([$box dx], [$box dy])) / $dbu }]
      dict set lengths $layer [expr { [dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length }]
      if { $last ne "" && $last ne $layer } {
        incr changes
      }
      set last $layer
    }
    set text {}
    dict for { layer length } $lengths {
      lappend text [format "%s %.0f" $layer $length]
    }
    puts [format "  %-70s %-40s %3d" [get_full_name $net] [join $text ", "] $changes]
  }
}
grt_path_layers "Worst middle hop" \
  [lindex [find_timing_paths -path_delay max -from [get_pins -hierarchical u_wdb.stage1*/CLK] -to $stage2] 0]
grt_path_layers "Worst input hop" [lindex [find_timing_paths -path_delay max -to $stage1] 0]
grt_path_layers "Worst output hop" [lindex [find_timing_paths -path_delay max -to [get_ports wdb_out*]] 0]
grt_path_layers "Worst path" [lindex [find_timing_paths -path_delay max] 0]
grt_path_layers "Worst path into a partition" \
  [lindex [find_timing_paths -path_delay max -to [get_pins -of_objects [get_cells u_part*] -filter "direction == input"]] 0]
report_tns -digits 1
puts "Output hop"
report_checks -path_delay max -to [get_ports wdb_out*] -digits 1

# Worst paths elsewhere
puts "Worst paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# Length of the bus's kept nets by layer, from the global route's guides
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lengths [dict create]
set nets 0
foreach net [$block getNets] {
  if { ![$net isDoNotTouch] || ![string match *repeater* [$net getName]] && ![string match *u_wdb* [$net getName]] } {
    continue
  }
  incr nets
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    dict incr lengths $layer [expr { max([$box dx], [$box dy]) }]
  }
}
set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
puts "Through-bus guides on $nets kept nets, by layer"
foreach layer [lsort [dict keys $lengths]] {
  set length [dict get $lengths $layer]
  puts [format "  %-4s %8.0f um %5.1f%%" $layer [expr { double($length) / [$block getDbUnitsPerMicron] }] \
    [expr { 100.0 * $length / max($total, 1) }]]
}
