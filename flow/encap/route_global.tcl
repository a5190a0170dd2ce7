# Global route of the top to M7, with repair on the routed estimates

source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/encap/corners.tcl
source $::env(FLOW_DIR)/encap/clock_report.tcl
read_db $::env(RESULTS)/5_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/encap/ingress.tcl

# Route
set reports $::env(RESULTS)/reports
file mkdir $reports
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_grt_before_repair

# Repair on routed estimates
global_route -start_incremental
set_dont_use {HB*}
unset_case_analysis [get_ports scan_en]
# The slices' outputs drive long top wires (the configuration read data runs
# to the APB slave at the south edge), and the routed wires read their slew
# up to 4% over the 320 ps limit where this estimate read them under it, so
# design repair keeps 10% of each slew limit in hand here.
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20
unset_dont_use {HB*}
# Hold margin for global-route estimates (specification, "Hold margins by
# stage")
repair_timing -hold -hold_margin 4
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt

check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_stage 6_grt
report_clock_figures $reports/6_grt_clock.rpt
write_db $::env(RESULTS)/6_grt.odb
