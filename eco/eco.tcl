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

# Only the new cells are legalized: every other placed cell is locked for
# the duration and released afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $eco_new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental

set reports $work/reports
file mkdir $reports
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# Fill as in the flow
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies
set faults [wiring_faults]
puts "wiring faults: $faults"

write_db $work/6_eco.odb
write_def $work/6_eco.def
write_verilog $work/6_eco.v

# Timing on extracted wires, with no repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 6_eco
