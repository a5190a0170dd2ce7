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
# The hold margin is the one that the specification derives for global-route
# estimates ("Hold margins by stage").
repair_timing -hold -hold_margin 4

# Tied macro pins share tie cells (tie_share.tcl), eight to a cell
source $::env(FLOW_DIR)/tie_share.tcl
share_macro_ties 8

# Port buffers
# Setup repair can take out an input's port buffer when it rebuffers a wide
# fanout (out_ready), and the sign-off wants a buffer at every port that
# switches. An input left without one gets it back here, and every port
# buffer is then kept through the repair on extracted wires. The one put back
# is an LVT BUFx6f, since the RVT BUFx4 first used here took 54 ps of the
# egress ready's budget at SS.
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set net [get_nets -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $loads] ref_name]]} {
        set_dont_touch [get_cells -of_objects $loads]
        continue
    }
    set buffer [insert_buffer -net [get_full_name $net] -buffer_cell BUFx6f_ASAP7_75t_L \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "port buffer put back on $name, which drove [llength $loads] pins"
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_repair.rpt

check_placement -verbose
check_supplies
estimate_parasitics -global_routing
report_stage 6_grt
report_clock_figures $reports/6_grt_clock.rpt
write_db $::env(RESULTS)/6_grt.odb
