# Threshold recovery on the routed slice (vt_recover.tcl), timed on the
# flow's extraction at SS and FF

source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/vt_recover.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/6_route.odb
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
# A gate's inputs are timed one at a time, as the sign-off and the slice's
# views time them. Timed together, this stage read 24.8 ps of setup where the
# views then read a minimum period 24 ps over the clock.
time_inputs_singly

set reports $::env(RESULTS)/reports
file mkdir $reports
set before_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set before_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "before: setup WNS %.1f ps, hold WNS %.1f ps" $before_setup $before_hold]

# The target is the setup margin of the repair on extracted wires
# (route_detail.tcl); the guard is what an RVT gate costs a path at SS beyond
# its LVT twin, about 4 ps a stage, over a few stages.
set target 10.0
set count [recover_vt $target 15.0 10 $reports/6_vt_swaps.rpt]
puts "gates now RVT: $count"

set after_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set after_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "after: setup WNS %.1f ps, hold WNS %.1f ps" $after_setup $after_hold]
if {$after_setup < min($target, $before_setup) - 0.05} {
    report_checks -path_delay max -fields {input_pins slew capacitance} -digits 1
    flow_fail [format "setup WNS %.1f ps after the swap, under the target" $after_setup]
}
if {$after_hold < [expr {min(0.0, $before_hold)}]} { flow_fail [format "hold WNS %.1f ps after the swap" $after_hold] }
check_placement -verbose
write_db $::env(RESULTS)/6_vt.odb
