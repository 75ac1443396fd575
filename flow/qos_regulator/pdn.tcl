# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails, M5 and M6 straps serve the top's own cells in the spine and the east
# strip. M7 straps cross the whole die and land on the partitions' M6 pins.
# M5 and M7 both run north, so the M6 straps are what joins them. M6 straps
# every 5.4 um, as in the partition, shorten the M5 runs under the mid-spine
# clock buffers. M6 runs east, so the spine's northbound buses keep their M5
# tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# M8 and M9 carry power only, in straps of 2 um, the widest the kit allows,
# 12.5 um apart per net. A pair of M9 straps is centred on each bump column of
# the 50 um checkerboard, so that both nets have a strap under every 16 um pad.
# The first M8 pair sits 11 um above the core's lower edge. Started a pitch
# higher, it left u_port0's southern strip to the M7 straps alone, which put
# the worst node of the spread-current check there.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 9.92
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 22.42

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7, and between M8 and M9, are spaced out to meet the
# kit's cut spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The halo of one M6 spacing below each partition keeps the top's VDD strap
# there from reaching into the partition's column. Without it, the strap ends
# in the via of the M7 strap that crosses the partition's west edge, 0.039 um
# below the partition's M6 blockage, where the layer needs 0.072 um.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells qos_port -halo {0 0.072 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
