# Utilization, channels, pin sides and timing of the top

set report_dir $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]

# Utilization of the free area
# The rows are cut around the macros, so the free area is the area of the rows.
set free_area 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set free_area [expr {$free_area + [$row getSiteCount] * [$site getWidth] * double([$site getHeight]) / $dbu / $dbu}]
}
set cell_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
    incr cells
}

set summary [open $report_dir/place_summary.txt w]
proc note {text} {
    puts $text
    puts $::summary $text
}
note [format "die %.3f x %.3f um, L %.0f um2" $width $height [expr {0.75 * $width * $height}]]
note [format "own cells %d, area %.0f um2 with taps, free area %.0f um2, utilization %.1f%%" \
    $cells $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

# Channels between slices
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gtpu_slice"} continue
    set box [$inst getBBox]
    lappend slice_boxes [list [$box yMin] [$box yMax] [$inst getName] [$inst getOrient]]
}
set slice_boxes [lsort -integer -decreasing -index 0 $slice_boxes]
foreach box $slice_boxes {
    note [format "%s %s, y %.3f to %.3f" [lindex $box 2] [lindex $box 3] [lindex $box 0 ]e-3 [lindex $box 1]e-3]
}
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
    set gap [expr {([lindex $slice_boxes $index-1 0] - [lindex $slice_boxes $index 1]) / double($dbu)}]
    note [format "channel %s to %s: %.3f um" [lindex $slice_boxes $index-1 2] [lindex $slice_boxes $index 2] $gap]
    if {$gap > 12.0} { flow_fail "channel over 12 um" }
}

# Pin sides
# Each interface must stand on its planned edge: ingress of slices 0 and 1 on
# the notch's west edge, of slices 2 and 3 on its south edge, egress on the
# west edge and the rest on the south edge.
proc pin_side {term} {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    if {$x < 0.5} { return west }
    if {$y < 0.5} { return south }
    if {abs($x - $::half_width) < 0.5 && $y > $::half_height} { return notch_west }
    if {abs($y - $::half_height) < 0.5 && $x > $::half_width} { return notch_south }
    return other
}
set wrong 0
set sides {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    switch -regexp -- $name {
        {^in[01]_} { set planned notch_west }
        {^in[23]_} { set planned notch_south }
        {^out[0-3]_} { set planned west }
        default { set planned south }
    }
    set side [pin_side $term]
    dict incr sides "$planned $side"
    if {$side ne $planned} {
        if {$wrong < 10} { puts "pin $name on $side, planned $planned" }
        incr wrong
    }
}
dict for {pair count} $sides { note "pins planned on [lindex $pair 0], found on [lindex $pair 1]: $count" }
if {$wrong} { flow_fail "$wrong pins off their planned edge" }

# Egress pin order in front of each slice
foreach slice {0 1 2 3} {
    set slice_box [[$block findInst u_slice$slice] getBBox]
    set outside 0
    foreach term [$block getBTerms] {
        if {![string match "out${slice}_*" [$term getName]]} continue
        set box [$term getBBox]
        if {[$box yMin] < [$slice_box yMin] || [$box yMax] > [$slice_box yMax]} { incr outside }
    }
    note "egress pins of slice $slice outside its span: $outside"
}

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
# The slack queries answer in seconds
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
note [format "setup WNS %.1f ps, TNS %.0f ps; hold WNS %.1f ps (ideal clocks)" $wns $tns $hold]

# Worst paths with the distance from start to end
proc pin_place {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_full_name $inst] eq ""} {
        set term [$::block findBTerm [get_full_name $pin]]
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set db_inst [$::block findInst [get_full_name $inst]]
    set term [$db_inst findITerm [get_property $pin lib_pin_name]]
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$db_inst getBBox] xCenter] x; set y [[$db_inst getBBox] yCenter] }
    list $x $y
}
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    lassign [pin_place [get_property [lindex $points 0] pin]] x0 y0
    lassign [pin_place [get_property [lindex $points end] pin]] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    lappend lines [list [get_property $path slack] [format "%8.1f ps %6.1f um %3d stages  %s -> %s" \
        [get_property $path slack] $distance [expr {[llength $points] / 2}] $start $end]]
}
set worst [open $report_dir/place_worst.txt w]
foreach line [lsort -real -index 0 $lines] { puts $worst [lindex $line 1] }
close $worst
close $summary
