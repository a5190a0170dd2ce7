# Threshold swap on the routed top
# The ingress runs from the notch down the spine to slices 2 and 3 are chains
# of the largest LVT buffers, which repair on extracted wires can make no
# faster. Every buffer and inverter on a setup path at SS that keeps less than
# the margin below is swapped for its super-low-threshold twin. The twins
# have the LVT cells' abstracts, so no cell moves and no wire changes; the
# stage then times both corners again and stops on any miss.

source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/encap/corners.tcl
source $::env(FLOW_DIR)/encap/slvt.tcl
source $::env(FLOW_DIR)/vt_recover.tcl
read_slvt_liberty SS ss
read_slvt_liberty FF ff
read_db $::env(RESULTS)/6_route.odb
read_slvt_lef

set platform $::env(FLOW_HOME)/platforms/asap7
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set reports $::env(RESULTS)/reports
file mkdir $reports

# The sign-off's extraction read the ingress runs up to 12 ps worse than this
# one (route_detail.tcl), so the margin is that and more.
set setup_margin 20.0
# An ECO of the routed top, not a new repair: a larger count stops the stage.
set swap_limit 200

proc setup_paths {margin} {
    find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin
}

set before_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set before_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "before the swap: setup WNS %.1f ps, hold WNS %.1f ps" $before_setup $before_hold]

set swaps {}
set paths [setup_paths $setup_margin]
puts "setup paths under $setup_margin ps: [llength $paths]"
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[dict exists $swaps $name] || ![regexp {^((BUF|INV)[^_]*)_ASAP7_75t_[LR]$} $master -> base]} continue
        dict set swaps $name [list $master ${base}_ASAP7_75t_SL [format %.1f [get_property $path slack]]]
    }
}
if {[dict size $swaps] > $swap_limit} {
    flow_fail "[dict size $swaps] cells to swap, over the limit of $swap_limit"
}

set log [open $reports/6_vt_swaps.rpt w]
puts $log "# cell, old master, new master, slack of its worst path at SS before the swap (ps)"
dict for {name entry} $swaps {
    lassign $entry old new slack
    replace_cell [get_cells $name] $new
    puts $log "$name $old $new $slack"
}
close $log
puts "cells swapped: [dict size $swaps]"

set after_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set after_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "after the swap: setup WNS %.1f ps, hold WNS %.1f ps" $after_setup $after_hold]
if {$after_setup < 0} { flow_fail [format "setup misses by %.1f ps after the swap" [expr {-$after_setup}]] }
if {$after_hold < 0} { flow_fail [format "hold misses by %.1f ps after the swap" [expr {-$after_hold}]] }

# Threshold recovery (vt_recover.tcl): LVT gates with setup to spare become
# RVT, as long as every path keeps 30 ps. This extraction read the top's
# setup up to 26 ps better than the sign-off's on the release 1.0 top
# (specification, "Margins by stage"), so no path is slowed below that.
set target 30.0
set recovered [recover_vt $target 15.0 10 $reports/6_vt_recovered.rpt]
puts "gates now RVT: $recovered"
set final_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set final_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "after the recovery: setup WNS %.1f ps, hold WNS %.1f ps" $final_setup $final_hold]
if {$final_setup < min($target, $after_setup) - 0.05} { flow_fail [format "setup WNS %.1f ps after the recovery" $final_setup] }
if {$final_hold < min(0.0, $after_hold)} { flow_fail [format "hold WNS %.1f ps after the recovery" $final_hold] }

check_placement -verbose
write_db $::env(RESULTS)/6_vt.odb
