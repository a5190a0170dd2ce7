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

# Design repair buffers for slew and load limits alone. By default the tool's
# repair also buffers nets that run into or over hardened blocks against
# crosstalk (RSZ-9972), which no limit of this project asks for: at the top
# it put 4,434 buffers on 4,286 such nets after global route. The setting is
# kept in the database, so later stages follow it.
proc repair_for_limits_only {} {
    set_signoff_parts -noise_cures 0
}


# Every port keeps its buffer through later repairs, as the sign-off wants a
# buffer at each port that switches. By default the tool's timing repair may
# take a port buffer out when it rebuffers the net behind it. Kept in the
# database.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}
