# Clock tree, post-tree repair at SS and FF, detailed placement

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_reports.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/4_place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins off the net
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. They are taken off the clock while the tree is
# built and hung on its nearest leaf afterwards.
set sram_clocks {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} { lappend sram_clocks $term }
}
foreach term $sram_clocks { $term disconnect }
puts "SRAM clock pins taken off: [llength $sram_clocks]"

# Tree
# LVT buffers keep the insertion near 300 ps at SS. The skew bound stops the
# builder from spending skew on timing, since the port registers must stay
# within 30 ps of the mean, and 60 ps is the slew limit at the registers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -max_skew 20 -max_slew 60 -apply_ndr none

# SRAM clock pins onto the nearest leaf
# A leaf is a tree buffer that drives register clock pins and reaches the
# clock port through buffers alone. Leaves behind a clock gate are passed by,
# since the SRAM would then be clocked only while that gate is open.
proc ungated {term} {
    while 1 {
        set net [[[$term getInst] findITerm A] getNet]
        if {$net eq $::clock_net} { return 1 }
        set term ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} { set term $driver }
        }
        if {$term eq "" || ![string match BUF* [[[$term getInst] getMaster] getName]]} { return 0 }
    }
}

set leaves {}
foreach net [$block getNets] {
    if {$net eq $clock_net || [$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[string match SDFH* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$driver ne "" && $sinks && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated $driver]} {
        lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
}
puts "tree leaves: [llength $leaves]"
# Each SRAM gets a buffer of its own beside its clock pins, fed from the net
# one level above the one that feeds the nearest leaf, so it adds no load to
# the leaf's registers.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc clock_parent {net} {
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { return [[[$driver getInst] findITerm A] getNet] }
    }
    flow_fail "clock net [$net getName] has no driver"
}
# Each SRAM is clocked one tree level ahead of the leaf nearest to it. Its
# inputs want about 50 ps of hold at FF, which at the leaf's own clock took
# 1,148 delay cells; one level ahead took 419, and the sign-off still read
# 87 ps or more of setup at SS on every SRAM input. Two levels ahead took 441
# and left the slice 4 ps less setup slack.
set sram_lead 1
set sram_nets {}
foreach term $sram_clocks {
    set inst [$term getInst]
    set name [$inst getName]
    if {![dict exists $sram_nets $name]} {
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set parent [clock_parent $best]
        for {set step 0} {$step < $::sram_lead} {incr step} {
            if {$parent eq $::clock_net} break
            set parent [clock_parent $parent]
        }
        set index [dict size $sram_nets]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        set side [expr {[$inst getOrient] eq "MY" ? 2000 : -2000}]
        $buffer setLocation [expr {$x + $side}] $y
        $buffer setPlacementStatus PLACED
        dict set sram_nets $name $net
        puts [format "%s clocked by clkbuf_sram_%d from %s, %.1f um from its leaf" $name $index \
            [$parent getName] [expr {$best_distance / 1000.0}]]
    }
    $term connect [dict get $sram_nets $name]
}
detailed_placement
global_connect

# Scan chains in the order of the tree's leaves (scan_order.tcl)
source $::env(FLOW_DIR)/scan_order.tcl
for {set chain 0} {$chain < 4} {incr chain} {
    order_chain_by_leaf $block $chain 4
}
check_chains 4

# Port budgets from the tree
# The constraints are read again with the tree built, so that the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(RESULTS)/reports
file mkdir $reports
report_stage 5_cts_tree

# Repair
repair_design
# Setup at SS and hold at FF, with both corners loaded
# The fakeram inputs want about 50 ps of hold, which the buffers take from
# the room left in the macro halos. The hold margin is the one that the
# specification derives for placement estimates ("Hold margins by stage").
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 4
detailed_placement
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage 5_cts
report_clock_figures $reports/5_cts_clock.rpt
write_db $::env(RESULTS)/5_cts.odb
