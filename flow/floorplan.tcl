# Floorplan of the slice: outline, macros, pins, rows and taps

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/lefs.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_constraints $::env(SDC)
check_constraints

# Outline from the cell and macro area
# Registers are counted at the area of their scan twin, because the swap comes
# after this step. The rows are fixed at 384 and the width follows.
set utilization 0.46
set row_height 0.27
set rows 384
# A width step of 0.432 um is a whole number of sites and of M3 to M5 tracks.
set width_step 0.432

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    regsub {^DFFHQNx([123])_} $master {SDFHx\1_} master
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil(($cell_area + $macro_area) / $utilization / $core_height / $width_step) * $width_step}]
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.2f um" $cell_area $macro_area $core_width $core_height]

set margin_x 0.432
set margin_y 0.27
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros by master and name
set fifos {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- "$master $name" {
        "fakeregfile_64x64 *" { lappend fifos $name }
        "fakeram7_64x256 *tmpl_lo*" { set template_low $name }
        "fakeram7_64x256 *tmpl_hi*" { set template_high $name }
        "fakeram_256x128 *" { set chain $name }
    }
}
set fifos [lsort -dictionary $fifos]
if {[llength $fifos] != 4 || ![info exists template_low] || ![info exists template_high] || ![info exists chain]} {
    flow_fail "slice macros not found: fifos {$fifos}"
}

# Hold buffer room on the pin side
# Every macro pin sits on its west edge in R0. The halo there takes five
# buffers for each switching input at half density; clock pins and tied pins
# need none. The halos are soft blockages, so global placement keeps logic
# out of them and later repair can fill them.
set buffer_area [get_property [get_lib_cells */BUFx2_ASAP7_75t_R] area]
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
proc pin_side_halo {name} {
    set inst [[ord::get_db_block] findInst $name]
    set inputs 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || $net eq $::clock_net} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { incr inputs }
    }
    set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
    set halo [expr {5 * $inputs * $::buffer_area / 0.5 / $height}]
    return [expr {max(2.0, ceil($halo / 0.216) * 0.216)}]
}
set side_halo 1.0

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}

# Place one macro flush with the north or south edge; x is its west side.
# Pins face west in R0 and east in MY.
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set pin_halos {}
# The router reaches a macro's M4 pins only along M4 tracks (0.012 um plus a
# multiple of 0.048), so the macro moves off the edge by up to one track
# until its pins' centres lie on them.
proc pin_track_offset {name y} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
            if {[[$box getTechLayer] getName] ne "M4"} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            set off [expr {fmod($y + $centre - 0.012, 0.048)}]
            return [expr {round(1000 * ($off < 0 ? $off + 0.048 : $off)) / 1000.0}]
        }
    }
    return 0.0
}

proc place_at_edge {name edge x orientation} {
    lassign [macro_size $name] width height
    set y [expr {$edge eq "north" ? $::core_top - $height : $::core_bottom}]
    set off [pin_track_offset $name $y]
    if {$off > 0} { set y [expr {$edge eq "north" ? $y - $off : $y + 0.048 - $off}] }
    set x [expr {round($x / 0.054) * 0.054}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set halo [pin_side_halo $name]
    dict set ::pin_halos $name $halo
    puts [format "macro %s at %.3f %.3f %s, pin side halo %.3f um" $name $x $y $orientation $halo]
    set west [expr {$orientation eq "R0" ? $halo : $::side_halo}]
    set east [expr {$orientation eq "MY" ? $halo : $::side_halo}]
    set low [expr {$edge eq "north" ? $y - $::side_halo : $y}]
    set high [expr {$edge eq "north" ? $::core_top : $y + $height + $::side_halo}]
    create_blockage -soft -inst $name -region [list [expr {max($::core_left, $x - $west)}] $low \
        [expr {min($::core_right, $x + $width + $east)}] $high]
    return [expr {$x + $width}]
}

# Payload FIFO quarters beside the packet input, back to back in pairs, so
# the west one faces the aligner and the east one the input registers.
set fifo_width [lindex [macro_size [lindex $fifos 0]] 0]
set input_room 12.0
set fifo_east_x [expr {$core_right - $input_room - $fifo_width}]
# A gap of about 0.1 um between the pair keeps their obstructions apart by
# more than the metal spacing.
set fifo_west_x [expr {$fifo_east_x - $fifo_width - 0.1}]
place_at_edge [lindex $fifos 0] north $fifo_west_x R0
place_at_edge [lindex $fifos 1] north $fifo_east_x MY
place_at_edge [lindex $fifos 2] south $fifo_west_x R0
place_at_edge [lindex $fifos 3] south $fifo_east_x MY

# Template halves one above the other at the head of the crossbar, pins facing it
# The crossbar, rotator and output register take the western third of the core.
set template_x [expr {$core_left + 0.34 * $core_width}]
set template_east [place_at_edge $template_low north $template_x R0]
place_at_edge $template_high south $template_x R0

# Chain memory between the templates and the FIFOs, facing the header logic
set chain_x [expr {$template_east + 0.40 * ($fifo_west_x - $template_east)}]
place_at_edge $chain north $chain_x R0
check_macros

# Crossbar region held to a lower density
set crossbar_east [expr {$template_x - [dict get $pin_halos $template_low]}]
create_blockage -region [list $core_left $core_bottom $crossbar_east $core_top] -max_density 45

# Pins
# The egress goes on the west edge in bit order from south to north, under the
# byte lanes of the crossbar; every other port goes on the east edge.
set egress {out_valid out_ready out_start out_end}
for {set bit 0} {$bit < 5} {incr bit} { lappend egress "out_empty\[$bit\]" }
for {set bit 0} {$bit < 256} {incr bit} { lappend egress "out_data\[$bit\]" }
set pitch [expr {$core_height / [llength $egress]}]
set track 0.048
set index 0
foreach pin $egress {
    set y [expr {$core_bottom + ($index + 0.5) * $pitch}]
    set y [expr {0.012 + round(($y - 0.012) / $track) * $track}]
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    incr index
}

# Clock at the middle of the east edge, where the top's branch arrives
set middle [expr {0.012 + round(($die_height / 2 - 0.012) / $track) * $track}]
place_pin -pin_name clk -layer M4 -location [list $die_width $middle] -force_to_die_boundary

set east_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $egress && $name ne "clk"} { lappend east_pins $name }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude bottom:* -exclude left:*

# Rows and taps
# Taps every 25 um keep every cell within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $side_halo -halo_width_y $side_halo

report_design_area
write_db $::env(RESULTS)/2_floorplan.odb
