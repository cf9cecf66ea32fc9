# Scan chains of the top's own flops by location

set top_flow_dir [file dirname [info script]]
source [file join $top_flow_dir .. common scan.tcl]
source [file join $top_flow_dir domains.tcl]

# Sort the scan flops by clock domain
set domain_flops [dict create phy_clk {} ahb_clk {}]
foreach inst [scan::scan_flops] {
  set port [top_clock_root [$inst findITerm CLK]]
  if { ![dict exists $domain_flops $port] } {
    utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$port'."
  }
  dict lappend domain_flops $port $inst
}

# Stitch one chain a domain. A chain that would end on the first stage of a
# synchroniser takes that flop one place earlier, so that scan_out never
# samples a metastable stage.
set dbu [[scan::block] getDbUnitsPerMicron]
foreach { port chain } {phy_clk 16 ahb_clk 17} {
  set order [lindex [scan::order_by_location [dict get $domain_flops $port] 1 [expr { 3 * $dbu }]] 0]
  if { [string match *_sync.meta* [[lindex $order end] getName]] } {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  set net [scan::chain_head "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } {
      $si disconnect
    }
    $si connect $net
    set net [scan::output_net $inst]
  }
  scan::chain_tail "scan_out\[$chain\]" $net
  puts "Scan: chain $chain ($port) has [llength $order] flops, ending on [[lindex $order end] getName]"
}
