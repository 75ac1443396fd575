# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows, M5 straps run north and M6 straps east.
# The M6 straps are the partition's supply pins, where the top's M7 grid lands.
# A rail reaches M5 through a single-cut stack of three vias, about 46 ohms,
# which is most of the drop under the macro clock buffers and the hold buffers
# at the channel mouths. M5 straps every 2.7 um, twice the first grid's
# density, took the worst node there from 0.343% to 0.216% on the workload.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their full width, 0.77 um apart.
# M5 straps at a third of the core pitch cross each macro and take vias down
# to every bar and up to the M6 straps, so that a macro's current does not
# crowd the two core straps that happen to pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
