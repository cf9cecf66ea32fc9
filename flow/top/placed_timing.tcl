# Placed timing of the top by domain

# Read the slow corner's views and the placed top
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(PART_VIEWS)/brt_part_slow.lib
read_db $::env(TOP_ODB)

# Constrain in the chosen mode, with the clocks of the always-on gates
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] gate_clocks.tcl]
top_define_gate_clocks
source [file join [file dirname [info script]] set_rc.tcl]
estimate_parasitics -placement

# Take each endpoint's worst path
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 1e9] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if { [dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack } {
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set clock [get_property $path endpoint_clock]
  set clock [expr { $clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock] }]
  dict set worst $end [list $slack $start $clock]
}

# Sum slack by capture domain, apart for paths that start or end on a
# partition pin, whose timing view has no clock tree of its own yet
set summary [dict create]
dict for { end entry } $worst {
  lassign $entry slack start clock
  set domain [dict get {ahb ahb_clk phy phy_clk non unclocked} [string range $clock 0 2]]
  set kind [expr { [string match u_part* $start] || [string match u_part* $end] ? "partition" : "top" }]
  set key "$domain $kind"
  if { ![dict exists $summary $key] } {
    dict set summary $key [list 1e9 0.0 0 0 "" ""]
  }
  lassign [dict get $summary $key] wns tns violations count worst_start worst_end
  if { $slack < $wns } {
    set wns $slack
    set worst_start $start
    set worst_end $end
  }
  if { $slack < 0 } {
    set tns [expr { $tns + $slack }]
    incr violations
  }
  incr count
  dict set summary $key [list $wns $tns $violations [expr { $count }] $worst_start $worst_end]
}
puts "Placed setup timing at the slow corner, mode $mode (ps)"
puts [format "%-8s %-10s %10s %12s %8s %8s  %s" domain paths wns tns failing endpoints "worst path"]
foreach key [lsort [dict keys $summary]] {
  lassign [dict get $summary $key] wns tns violations count worst_start worst_end
  puts [format "%-8s %-10s %10.1f %12.1f %8d %8d  %s -> %s" {*}$key $wns $tns $violations $count \
    $worst_start $worst_end]
}
