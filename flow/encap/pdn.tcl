# Power grid of the top: rails, M5 and M6 straps, M7 over everything

source $::env(FLOW_DIR)/encap/setup.tcl
read_db $::env(RESULTS)/2_scan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Own grid
# The M5 and M7 offsets put one strap pair of each inside the output buffer
# column on the west edge, which the slices cut off from the rest of the grid
# on M5 and M6.
# Over the slices the M7 pitch ties every M6 strap of a slice to M7 every
# 5.4 um, and the offset puts a VDD and VSS pair either side of the slices'
# centre line (x = 105.246 um), as derived in the specification. East of
# the slices the pitch stays 21.6 um, which leaves the spine's M7 to the
# ingress runs.
# The block's supply pins are its M7 straps, where the chip's grid lands and
# where the sign-off feeds its drop analysis.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.124 -number_of_straps 38
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 21.6 -offset 218.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 arrays put cuts 34 nm apart where the rules want 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Slices: their M6 supply pins under the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells gtpu_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Banks: their M4 supply pins under the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

check_supplies
check_grid
write_db $::env(RESULTS)/3_pdn.odb
