# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5, which are the lane's supply pins. The top reaches them with via stacks from its M8
# straps, so M6 and M7 stay free for its signals. Straps every 2.7 um keep the SRAMs' drop inside the lane's 0.5%, where
# 5.4 um gave 0.52% on VDD and 0.57% on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAMs' M4 rails run east-west under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 0.54
add_pdn_connect -grid sram -layers {M4 M5}
