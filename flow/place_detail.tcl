# Scan enable tree, placement-stage repair and detailed placement

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/4_stitch.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
check_constraints

estimate_parasitics -placement

# Electrical repair
# scan_en is held constant in this mode, which hides its fanout from repair.
# Its case analysis is lifted while the net gets its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup

# The crossbar's density limit served global placement only, and the
# legalizer counts the taps under it as illegal.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
global_connect

check_placement -verbose
check_macros
check_supplies
check_chains 4

# Timing at placement
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_worst_slack -max > $reports/4_place_wns.rpt
report_tns >> $reports/4_place_wns.rpt
report_worst_slack -min >> $reports/4_place_wns.rpt
set path_fields {fanout capacitance slew input_pins}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields $path_fields -digits 1 > $reports/4_place_paths.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 10 -endpoint_path_count 1 -fields $path_fields -digits 1 > $reports/4_place_paths_internal.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -endpoint_path_count 1 \
    -fields $path_fields -digits 1 > $reports/4_place_paths_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 \
    -fields $path_fields -digits 1 > $reports/4_place_paths_outputs.rpt
report_design_area > $reports/4_place_area.rpt
report_cell_usage >> $reports/4_place_area.rpt

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
