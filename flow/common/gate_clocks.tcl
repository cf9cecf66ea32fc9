# Clocks of always-on clock gates

# OpenSTA disables the rising CLK to GCLK arc of an ICG whose ENA is held at
# 1, so registers behind an always-on gate would go untimed in the flow. A
# generated clock on each such GCLK times them. Sign-off reads its own SDC
# and times these gates unaided.
proc define_gate_clocks { source master } {
  set count 0
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    if { [sta::pin_sim_logic_value $enable] ne "1" } {
      continue
    }
    set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    create_generated_clock -name "${master}_on_$count" -source [get_ports $source] \
      -master_clock [get_clocks $master] -divide_by 1 $output
    incr count
  }
  puts "Defined $count clocks on always-on clock gates"
}
