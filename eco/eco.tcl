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

# New cells start at the centre of the pins they connect to.
foreach name $eco_new_cells {
    set inst [$block findInst $name]
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {[$owner getPlacementStatus] in {NONE UNPLACED}} {
                continue
            }
            lassign [$owner getLocation] owner_x owner_y
            incr x $owner_x
            incr y $owner_y
            incr count
        }
    }
    if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    } else {
        lassign [[$block getCoreArea] ll] core_x core_y
        $inst setLocation $core_x $core_y
    }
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
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 6_eco
