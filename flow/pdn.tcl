# Power grid of rxeq_slice, whose M9 straps are the block's supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the V6 and V8 cut spacing, so the cuts get a pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Each SRAM draws 4.5 to 7.4 mW through its M4 rails, several times the logic
# around it, so the grid over it is denser up to M7: M5 every 1.08 um, M6 every
# 2.16 um and M7 every 4.32 um, with M8 and M9 every 10.8 um across the block.
# The core's M6 and M7 alone left the SRAMs' pins 3.1% below the supply.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.48 -pitch 4.32 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
