# Global route to M6, with repair on the routed estimates

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_reports.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/5_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

# Constraints with the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Route
set reports $::env(RESULTS)/reports
file mkdir $reports
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_grt_before_repair

# Repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt

check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_stage 6_grt
report_clock_figures $reports/6_grt_clock.rpt
write_db $::env(RESULTS)/6_grt.odb
