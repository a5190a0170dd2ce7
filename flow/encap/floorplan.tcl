# Floorplan of the top: L-shaped die, slice column, banks, pins, rows and taps

source $::env(FLOW_DIR)/encap/setup.tcl
source $::env(FLOW_DIR)/lefs.tcl
read_lef $lef_dir/fakeram7_2048x39.lef
read_lef $views/gtpu_slice.lef

read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_constraints $::env(SDC)
check_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# Slice column, stacked from the south
# Every pin of the slices and banks is on M4, so a macro's y must put them on
# the top's M4 tracks in the orientation it takes, as well as on a row edge.
# The M4 tracks count from the die's origin, which stays at 0 0.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_offset [expr {round(0.012 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]

proc pin_y_local {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    return [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
        }
    }
    flow_fail "[$master getName] has no M4 signal pin"
}

proc on_tracks {master y orientation} {
    set local [pin_y_local $master]
    set pin_y [expr {$orientation in {MX R180} ? $y + [$master getHeight] - $local : $y + $local}]
    expr {($pin_y - $::m4_offset) % $::m4_pitch == 0}
}

# First legal y from a wish, searching up or down
proc legal_y {master wish orientation direction} {
    set row [expr {round($::row_height * $::dbu)}]
    set sign [expr {$direction eq "up" ? 1 : -1}]
    set start [expr {($direction eq "up" ? ceil($wish * $::dbu / $row - 1e-9) : floor($wish * $::dbu / $row + 1e-9)) * $row}]
    for {set step 0} {$step < 64} {incr step} {
        set y [expr {int($start) + $sign * $step * $row}]
        if {[on_tracks $master $y $orientation]} { return [expr {$y / double($::dbu)}] }
    }
    flow_fail "no legal y for [$master getName] near $wish"
}

proc insts_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

# Each slice turns its lookup pins towards the inner corner: slices 0 and 1
# want them low, slices 2 and 3 high, so a slice is mirrored when its pins
# stand on the other half of its east edge.
set slice_master [[ord::get_db] findMaster gtpu_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slices [insts_of gtpu_slice]
if {[llength $slices] != 4} { flow_fail "expected four slices, found {$slices}" }
set lookup_pin [[$slice_master findMTerm lkup_req_valid] getBBox]
set lookup_low [expr {([$lookup_pin yMin] + [$lookup_pin yMax]) / 2.0 / $dbu < $slice_height / 2}]

# Channels are planned at 6 um. Rows and tracks only allow steps of 2.16 um
# in each orientation, so the least channel is 5.5 um and most come out near 6.
set least_channel 5.5
set slice_places {}
set floor 0.0
foreach index {3 2 1 0} {
    set orientation [expr {($index < 2) == $lookup_low ? "R0" : "MX"}]
    set y [legal_y $slice_master $floor $orientation up]
    set slice_places [linsert $slice_places 0 [list $y $orientation]]
    set floor [expr {$y + $slice_height + $least_channel}]
}

# Outline
# The box is the slice column with the output buffer column on the west and
# the spine on the east, doubled. Its height is a whole number of row pairs,
# so the inner corner lies on a row edge.
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set buffer_column [snap_up 5.0 $site_width]
set spine [snap_up 20.0 $site_width]
set half_width [snap_up [expr {$buffer_column + $slice_width + $spine}] $site_width]
set width [expr {2 * $half_width}]
set height [snap_up [expr {[lindex $slice_places 0 0] + $slice_height}] [expr {2 * $row_height}]]
set half_height [expr {$height / 2}]

# The north-east quarter belongs to the packet buffer's queue manager, so the
# die is the L itself and no row, wire or pin of ours is put there.
# The foot's rows stop two rows short of the notch, because pdngen drops the
# rail of a row whose edge lies on the notch and leaves its taps unpowered.
# The spine's rows stop two sites short of it, so the rail ends keep their
# end-of-line room from the notch.
set outline [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set foot_top [expr {$half_height - 2 * $row_height}]
set spine_east [expr {$half_width - 2 * $site_width}]
set core [list 0 0 $width 0 $width $foot_top $spine_east $foot_top $spine_east $height 0 $height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform/openRoad/make_tracks.tcl
set m4_grid [$block findTrackGrid $m4]
if {[lindex [$m4_grid getGridY] 0] != $m4_offset} { flow_fail "M4 tracks start off the expected offset" }
puts [format "box %.3f x %.3f um, L %.0f um2, slice %.3f x %.3f um" $width $height \
    [expr {0.75 * $width * $height}] $slice_width $slice_height]

set slice_boxes {}
foreach name $slices place $slice_places {
    lassign $place y orientation
    place_macro -macro_name $name -location [list $buffer_column $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend slice_boxes [list $y [expr {$y + $slice_height}]]
    puts [format "%s at (%.3f, %.3f) %s" $name $buffer_column $y $orientation]
}

# Channels between slices
for {set index 1} {$index < 4} {incr index} {
    set gap [expr {[lindex $slice_boxes $index-1 0] - [lindex $slice_boxes $index 1]}]
    puts [format "channel between slices %d and %d: %.3f um" [expr {$index - 1}] $index $gap]
    if {$gap < 0 || $gap > 12.0} { flow_fail "channel of $gap um between slices" }
}

# Banks under the notch near the inner corner
# Two pairs face each other across the arbiter logic, so each bank's pins
# (its west edge in R0) look at that logic. Their tops keep a channel below
# the notch for the ingress of slices 2 and 3.
set banks [insts_of fakeram7_2048x39]
if {[llength $banks] != 4} { flow_fail "expected four banks, found {$banks}" }
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Room for five hold buffers on each input at half density on the pin side
# The halo is a soft blockage, so global placement keeps logic out of it and
# the buffers of later repairs can still be legalized into it.
set buffer_area [get_property [get_lib_cells */BUFx2_ASAP7_75t_R] area]
set inputs 0
foreach term [[$block findInst [lindex $banks 0]] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { incr inputs }
}
set pin_halo [expr {max(2.0, [snap_up [expr {5 * $inputs * $buffer_area / 0.5 / $bank_height}] $site_width])}]
set back_halo 1.08
set arbiter_gap [snap_up 24.0 $site_width]
set ingress_channel 12.0

set bank_top [expr {$half_height - $ingress_channel}]
set x [snap_up [expr {$half_width + $back_halo}] $site_width]
set bank_boxes {}
foreach name $banks orientation {MY R0 MY R0} {
    set inst [$block findInst $name]
    set y [legal_y $bank_master [expr {$bank_top - $bank_height}] $orientation down]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set west [expr {$orientation eq "R0" ? $pin_halo : $back_halo}]
    set east [expr {$orientation eq "MY" ? $pin_halo : $back_halo}]
    create_blockage -soft -inst $name -region [list [expr {$x - $west}] [expr {$y - $back_halo}] \
        [expr {$x + $bank_width + $east}] [expr {$y + $bank_height + $back_halo}]]
    lappend bank_boxes [list $x $y]
    puts [format "%s at (%.3f, %.3f) %s" $name $x $y $orientation]
    set x [expr {$x + $bank_width + ($orientation eq "MY" ? $arbiter_gap : 2 * $back_halo)}]
}
if {$x > $width} { flow_fail "banks do not fit in the foot" }
check_macros

# Pins
# Egress and the ingress of slices 0 and 1 go straight across from the slice
# pin they feed, so their order is the slice's own.
proc slice_pin_y {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] getName] eq "gtpu_slice"} {
            lassign [$term getAvgXY] found x y
            if {$found} { return $y }
        }
    }
    flow_fail "port $port does not reach a slice pin"
}

proc ports_matching {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

foreach slice {0 1 2 3} {
    foreach port [ports_matching "out${slice}_*"] {
        set y [expr {[slice_pin_y $port] / double($dbu)}]
        place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
    }
}

# The router takes the notch for a wide obstruction on every layer, so the
# notch pins stand two pitches inside, clear of its 72 nm wide-metal spacing.
set pin_length 0.2
set notch_gap 0.096
proc place_on_notch_west {port y} {
    set x [expr {$::half_width - $::notch_gap - $::pin_length / 2}]
    place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size [list $::pin_length 0.024]
}
foreach slice {0 1} {
    foreach port [ports_matching "in${slice}_*"] {
        set y [expr {[slice_pin_y $port] / double($dbu)}]
        if {$y < $half_height + 1.0} { set y [expr {$half_height + 1.0}] }
        place_on_notch_west $port $y
    }
}

# Ingress of slices 2 and 3 on the west end of the notch's south edge, on
# every other M5 track, each in its slice's pin order. Slice 3 takes the end
# nearest the spine, because its run down the spine is the longer one.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_offset [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_offset}]
set x [expr {round($half_width * $dbu) + 4 * $m5_pitch}]
set x [expr {$x - ($x - $m5_offset) % $m5_pitch}]
foreach slice {3 2} {
    set ordered {}
    foreach port [ports_matching "in${slice}_*"] { lappend ordered [list [slice_pin_y $port] $port] }
    foreach entry [lsort -integer -decreasing -index 0 $ordered] {
        place_pin -pin_name [lindex $entry 1] -layer M5 \
            -location [list [expr {$x / double($dbu)}] [expr {$half_height - $notch_gap - $pin_length / 2}]] \
            -pin_size [list 0.024 $pin_length]
        incr x [expr {2 * $m5_pitch}]
    }
}
set ingress_east [expr {$x / double($dbu)}]
if {$ingress_east > $width - 10} { flow_fail "ingress of slices 2 and 3 does not fit on the notch edge" }

# Clock below the spine, the other south pins below the spine and foot
set spine_west [expr {$buffer_column + $slice_width}]
set clock_x [expr {$spine_west + $spine / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
set south_pins [ports_matching {pclk rst_n presetn apb_* scan_*}]
set scan_outputs [ports_matching {scan_out[*]}]
set south_pins [lmap name $south_pins { if {$name in $scan_outputs} continue; set name }]
set_io_pin_constraint -pin_names [concat $south_pins $scan_outputs] -region bottom:[expr {$spine_west + 2}]-[expr {$width - 2}]
# The pins are placed before the grid, whose M5 strap pairs (1.5 um offset,
# 5.4 um pitch) and their via stacks reach the south edge, so those spans
# are kept free.
set strap_gaps {}
for {set x 1.5} {$x < $width} {set x [expr {$x + 5.4}]} {
    lappend strap_gaps -exclude [format "bottom:%.3f-%.3f" [expr {$x - 0.26}] [expr {$x + 0.452}]]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks {*}$strap_gaps

# Rows and taps
# Taps every 25 um keep every cell within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

report_design_area
write_db $::env(RESULTS)/2_floorplan.odb
