# Detailed route, antenna check and fill

source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/6_grt.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Route
set reports $::env(RESULTS)/reports
file mkdir $reports
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# Repair on extracted wires
# The hold margin covers the most by which this extraction read hold better
# than the sign-off's on the release 1.0 slice (specification, "Hold margins by
# stage").
route_repair 10 4 [list -ext_model_file $platform/rcx_patterns.rules] \
    [list -bottom_routing_layer M2 -top_routing_layer M6]

# The kit's technology LEF has no antenna rules, so this only confirms that
# nothing is found.
check_antennas -report_file $reports/6_route_antenna.rpt

# Fill
# Plain fillers of both threshold flavours in every gap of the rows, since a
# gap next to an LVT cell needs an LVT filler. Decap cells placed after
# routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

write_db $::env(RESULTS)/6_route.odb
