# Steps that use the place-and-route tool's own commands, under names that the
# flow calls. A change of tool replaces these procs alone.

# Timing repair on extracted wires, rerouting what it changes
proc route_repair {setup_margin hold_margin extract_args route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args
}

# Opens, shorts and dangling wires of the routed signal nets, as a count
proc wiring_faults {} {
    check_wiring
}

# Nets held to a range of routing layers
proc keep_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Extracted wires that the timer takes at once
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Gate inputs that carry one signal timed one at a time, as the sign-off's
# timer does. By default the tool takes them as switching together, which
# read some of the slice's paths up to 31 ps apart from the sign-off.
proc time_inputs_singly {} {
    set_joint_inputs 0
}
