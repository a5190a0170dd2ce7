# Functional ECO on a copy of the routed slice

source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_reports.tcl
set_thread_count $::env(THREADS)
read_db $::env(BASE_DB)

set eco $::env(ECO)
set work $::env(ECO_DIR)
set block [ord::get_db_block]

# Connectivity of the routed database
set dump [open $work/base_netlist.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        continue
    }
    puts $dump "I [$inst getName] $master"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $dump "P [$inst getName] [[$iterm getMTerm] getName] $net_name"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $dump "T [$bterm getName] $net_name [$bterm getIoType]"
}
close $dump

# Patch from the new netlist
exec python3 $::env(ECO_SCRIPTS)/eco_patch.py --base $work/base_netlist.txt --new $::env(ECO_NETLIST) \
    --liberty {*}$::env(ECO_LIBERTY) --prefix eco_${eco}_ --tcl $work/patch.tcl --report $work/patch.rpt --skip-ports scan_out* >@ stdout

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6

remove_fillers
global_route -start_incremental
source $work/patch.tcl

# Seed placement of the new cells
# Each new cell goes to the mean of the centres of its nets, taken over their
# other pins. New cells count once they have a place, and the means are taken
# again over several rounds. Seeding from placed cells alone left a cell whose
# neighbours were all new (an inverter behind a new buffer) at the core's
# corner, 100 um from its loads, and dragged its whole cone there.
set seed_rounds 30
set seed_net_limit 64
set seed_settled [expr {[$block getDbUnitsPerMicron] / 10}]
set position [dict create]
set cell_nets [dict create]
foreach name $eco_new_cells {
    set nets {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] > $seed_net_limit} {
            continue
        }
        lappend nets $net
    }
    dict set cell_nets $name [lsort -unique $nets]
}

for {set round 0} {$round <= $seed_rounds} {incr round} {
    set moved 0
    foreach name $eco_new_cells {
        set x 0.0
        set y 0.0
        set count 0
        foreach net [dict get $cell_nets $name] {
            set net_x 0.0
            set net_y 0.0
            set pins 0
            foreach other [$net getITerms] {
                set owner [$other getInst]
                set owner_name [$owner getName]
                if {$owner_name eq $name} {
                    continue
                }
                if {[dict exists $position $owner_name]} {
                    lassign [dict get $position $owner_name] owner_x owner_y
                } elseif {[$owner getPlacementStatus] ni {NONE UNPLACED}} {
                    lassign [$owner getLocation] owner_x owner_y
                } else {
                    continue
                }
                set net_x [expr {$net_x + $owner_x}]
                set net_y [expr {$net_y + $owner_y}]
                incr pins
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set net_x [expr {$net_x + [$box xCenter]}]
                set net_y [expr {$net_y + [$box yCenter]}]
                incr pins
            }
            if {$pins > 0} {
                set x [expr {$x + $net_x / $pins}]
                set y [expr {$y + $net_y / $pins}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set point [list [expr {$x / $count}] [expr {$y / $count}]]
        if {[dict exists $position $name]} {
            lassign [dict get $position $name] old_x old_y
            set moved [expr {max($moved, abs($old_x - [lindex $point 0]) + abs($old_y - [lindex $point 1]))}]
        } else {
            set moved inf
        }
        dict set position $name $point
    }
    if {$round > 0 && $moved < $seed_settled} {
        break
    }
}
puts "seed placement: [dict size $position] of [llength $eco_new_cells] new cells placed by their nets after $round rounds"

set core [$block getCoreArea]
foreach name $eco_new_cells {
    set inst [$block findInst $name]
    if {[dict exists $position $name]} {
        lassign [dict get $position $name] x y
    } else {
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

file mkdir $work/reports

# Only the given cells are legalized: every other placed cell is locked for
# the duration and released afterwards. The wires of every net whose pins
# changed or moved are then routed again.
proc place_and_route_changes {cells nets} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DIR)/reports/eco_route_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M6 -verbose 1
}

place_and_route_changes $eco_new_cells $eco_touched_nets

# Sizing of the new cells on extracted wires
# The synthesized gates know nothing of the wires to their loads, and the
# base is kept as it was signed off, so only the change's own cells may take
# another size or the faster flavour.
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
time_inputs_singly

set kept {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $eco_new_cells} {
        lappend kept [$inst getName]
    }
}
set_dont_touch $kept
set masters [dict create]
foreach name $eco_new_cells {
    dict set masters $name [[[$block findInst $name] getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence {size vt_swap}
unset_dont_touch $kept

set resized {}
set resized_nets {}
foreach name $eco_new_cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
        lappend resized $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend resized_nets [$net getName]
            }
        }
    }
}
puts "new cells resized: [llength $resized]"
place_and_route_changes $resized [lsort -unique $resized_nets]

# Threshold restore (vt_recover.tcl): the base's threshold recovery made
# LVT gates RVT where they had setup to spare. Where the change now needs
# that slack, the gates on its paths go back to LVT, down to the margin of
# the repair above. Same abstracts: nothing moves and no wire changes.
source $::env(FLOW_DIR)/vt_recover.tcl
extract_for_timing $platform/rcx_patterns.rules
set restored [restore_lvt 10.0 10 $work/reports/eco_lvt_restored.rpt]
puts "base gates back to LVT: $restored"

# Fill as in the flow
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies
set faults [wiring_faults]
puts "wiring faults: $faults"

write_db $work/6_final.odb
write_def $work/6_final.def
write_verilog $work/6_final.v

# Timing on extracted wires
# Gate inputs are timed one at a time, as the sign-off times them. A miss of
# setup, hold, slew or capacitance, or a wiring fault, fails the step: the
# outputs are then renamed, so that make neither keeps nor builds on them.
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
time_inputs_singly
report_stage 6_eco
report_check_types -max_slew -max_capacitance -violators

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "eco result: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d, wiring faults %d" \
    $setup_slack $hold_slack $slew_misses $capacitance_misses $faults]

set misses {}
if {$setup_slack < 0} { lappend misses [format "setup %.1f ps" $setup_slack] }
if {$hold_slack < 0} { lappend misses [format "hold %.1f ps" $hold_slack] }
if {$slew_misses > 0} { lappend misses "$slew_misses slew misses" }
if {$capacitance_misses > 0} { lappend misses "$capacitance_misses capacitance misses" }
if {$faults > 0} { lappend misses "$faults wiring faults" }
if {[llength $misses]} {
    foreach suffix {odb def v} {
        file rename -force $work/6_final.$suffix $work/6_final.$suffix.failed
    }
    flow_fail "ECO $eco misses [join $misses {, }]"
}
