# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M7 straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0

# M8 and M9 mesh under the bumps. The bumps form one 50 um array with VDD
# and VSS alternating in both directions. Each rail has a strap every
# 12.5 um on both layers, so every 16 um bump pad covers straps of its own
# rail in both directions.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}

# Space the M8 to M9 vias as the deck asks
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps are their supply pins, joined from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(TOP_PART_MASTER) \
  -halo {1.0 1.0 1.0 1.0}
# Space the V6 cuts to the deck's 45 nm, which pdngen's default arrays break
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# RAMs: M4 supply pins, stacked up to the M7 straps
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $::env(TOP_RAM_MASTER) \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M7} -cut_pitch {0.34 0.08}
