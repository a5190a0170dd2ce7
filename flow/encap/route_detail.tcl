# Detailed route of the top to M7, repair on extracted wires, fill

source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/encap/corners.tcl
read_db $::env(RESULTS)/6_grt.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/encap/ingress.tcl

# Route
set reports $::env(RESULTS)/reports
file mkdir $reports
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Repair on extracted wires
# The setup margin covers the sign-off's own extraction, which read the
# ingress runs up to 12 ps worse than this one. The hold margin covers the
# most by which this extraction read hold better than the sign-off's
# (specification, "Hold margins by stage").
route_repair 15 4 [list -ext_model_file $platform/rcx_patterns.rules] \
    [list -bottom_routing_layer M2 -top_routing_layer M7]

# The kit's technology LEF has no antenna rules, so this only confirms that
# nothing is found.
check_antennas -report_file $reports/6_route_antenna.rpt

# Fill
# Plain fillers of both threshold flavours, since a gap next to an LVT cell
# needs an LVT filler. Decap cells placed after routing can break spacing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

write_db $::env(RESULTS)/6_route.odb
