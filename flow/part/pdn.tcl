# Power grid of the partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr { double([$core yMax] - [$core yMin]) / $dbu }]

# Supplies, RAMs included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bottom of the RAM row
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(PART_MACRO_MASTER) } {
    set row_bottom [expr { min($row_bottom, [[$inst getBBox] yMin]) }]
  }
}
set row_bottom [expr { double($row_bottom - [$core yMin]) / $dbu }]

# M6 straps of the logic region end below the RAM row's halo
set strap_width 0.288
set strap_spacing 0.096
set strap_pitch 5.4
set strap_offset 0.513
set logic_straps [expr { int(floor(($row_bottom - $::env(MACRO_ROWS_HALO_Y) - $strap_offset \
  - 1.5 * $strap_width - $strap_spacing) / $strap_pitch)) + 1 }]

# North pair inside the band that the M6 blockage leaves free. Offsets
# count to the centre of a pair's first strap.
set north_offset [expr { $core_height - $::env(PART_NORTH_STRAP_BAND) + $strap_spacing + $strap_width / 2 }]

# South pair in the RAM row's halo, just below the through-bus band, so
# that the M5 straps over the RAMs are fed from both ends. Before it the
# nearest M6 pair lay 7.4 um below the RAM row.
set south_offset [expr { $row_bottom - 2 * $strap_spacing - 1.5 * $strap_width }]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are 0.216 um wide, as the RAMs draw their current through
# them and their vias to the north pair. At 0.12 um the drop at channel 1's
# RAM was 0.77% against the partition's 0.5% (run part-23).
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.348
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -number_of_straps $logic_straps
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $north_offset -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $south_offset -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# RAM supply pins on M4 under the M5 straps
define_pdn_grid -name ram -voltage_domains CORE -macro -cells $::env(PART_MACRO_MASTER) \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid ram -layers {M4 M5}
