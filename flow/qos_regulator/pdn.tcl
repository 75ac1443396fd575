# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps serve the top's own cells in the spine and the east
# strip. M7 straps cross the whole die and land on the partitions' M6 pins.
# M8 and M9 carry power only, 25 um apart per net, under the bumps' 50 um
# checkerboard, and the M9 straps are the supply pins where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# Straps that run the whole die need 1 um between VDD and VSS on M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Vias between M6 and M7, and between M8 and M9, are spaced out to meet the
# kit's cut spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M5 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells qos_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
