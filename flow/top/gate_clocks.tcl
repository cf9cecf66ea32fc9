# Clocks of always-on clock gates

source [file join [file dirname [info script]] domains.tcl]

# OpenSTA passes no rising edge through an ICG whose ENA is held at 1, so
# the registers behind an always-on gate would go untimed in the flow. A
# generated clock on each such GCLK, from the port of the gate's own
# domain, times them. Sign-off reads its own SDC and times these gates
# unaided.
proc top_define_gate_clocks { } {
  set counts [dict create]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    if { [sta::pin_sim_logic_value $enable] ne "1" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set port [top_clock_root [$inst findITerm CLK]]
    if { $port eq "" } {
      utl::error FLW 930 "Clock gate [$inst getName] has no clock port behind it."
    }
    set index [expr { [dict exists $counts $port] ? [dict get $counts $port] : 0 }]
    set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    create_generated_clock -name "${port}_on_$index" -source [get_ports $port] \
      -master_clock [get_clocks $port] -divide_by 1 $output
    dict set counts $port [expr { $index + 1 }]
  }
  puts "Clocks on always-on clock gates: $counts"

  # Carry the SDC's crossing bounds over to the new clocks, whose paths the
  # exceptions on the port clocks do not match
  set phy [get_clocks {phy_clk phy_clk_on_*}]
  set ahb [get_clocks {ahb_clk ahb_clk_on_*}]
  set_max_delay -ignore_clock_latency 1000 -from $ahb -to $phy
  set_max_delay -ignore_clock_latency 1000 -from $phy -to $ahb
  set_false_path -hold -from $ahb -to $phy
  set_false_path -hold -from $phy -to $ahb
}
