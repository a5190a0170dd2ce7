# Hold slack at FF (CHECK=min) or setup slack at SS (CHECK=max) of every
# endpoint, as the flow reads it on the final layout under each of its
# stages' wire models: placement estimates, global-route estimates and the
# flow's own extraction. One corner is loaded, as in the sign-off. Writes
# SLACK_OUT/MODEL.txt (endpoint, slack in ps) for MODEL in placement,
# global_routing and extracted; slack_by_stage.py compares them with the
# sign-off's.
#
#   ODB=... SDC=... SLACK_OUT=... CORNER=FF CHECK=min [EXTRA_LIBS=...] [TOP_LAYER=M7] \
#       laypnr -exit scripts/slack_by_stage.tcl
#
# EXTRA_LIBS names further Liberty files (the top's banks and the slice's FF
# view); TOP_LAYER is the level's top routing layer (M6 in the slice).

source $::env(TOOL_HOOKS)
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[info exists ::env(EXTRA_LIBS)]} {
    foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
}
set top_layer [expr {[info exists ::env(TOP_LAYER)] ? $::env(TOP_LAYER) : "M6"}]
set_thread_count $::env(THREADS)
read_db $::env(ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(SLACK_OUT)
set check $::env(CHECK)
if {$check ni {min max}} { error "CHECK is min or max" }

proc dump {model} {
    set out [open $::env(SLACK_OUT)/$model.txt w]
    set count 0
    foreach path [find_timing_paths -path_delay $::check -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$path pin]]
        puts $out [format "%s\t%.2f" $pin [get_property $path slack]]
        incr count
    }
    close $out
    puts "$model: $count endpoints"
    if {$count == 0} { error "no paths under $model" }
}

estimate_parasitics -placement
dump placement
global_route -allow_congestion
estimate_parasitics -global_routing
dump global_routing
extract_for_timing $platform/rcx_patterns.rules
dump extracted
