# Clock trees of the top, post-tree repair at SS and FF, detailed placement

source $::env(FLOW_DIR)/encap/corners.tcl
source $::env(FLOW_DIR)/encap/chains.tcl
source $::env(FLOW_DIR)/encap/clock_report.tcl
read_db $::env(RESULTS)/4_place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set reports $::env(RESULTS)/reports
file mkdir $reports
file delete $reports/summary.txt

# Bank clock pins off the net
# The tree builder would put the banks on the slices' macro tree, clocked far
# ahead of the registers that read them. They are taken off while the tree is
# built and hung on the nearest register leaf afterwards.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    set term [$inst findITerm clk]
    lappend bank_clocks [list $term [$term getNet]]
    $term disconnect
}
puts "bank clock pins taken off: [llength $bank_clocks]"

# Trees
# The slices stay on the clk tree as sinks with the insertion delay of their
# views, so the top's registers come out that much later than the slice pins.
# Trunks on M5 with LVT buffers as in the slice. The skew bound keeps the
# builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -max_skew 20 -max_slew 60 -apply_ndr none

# Bank clock buffers beside the nearest leaf
# A bank clock pin loads about 25 fF, as much as a whole leaf, so each bank
# gets a copy of its nearest leaf buffer, fed from the same net and placed at
# the bank's clock pin. It then sees the registers' latency without slowing
# their leaf. A leaf is a tree buffer that drives register clock pins, found
# below the net that the bank was on.
proc leaves_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver ""
        set sinks 0
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[string match SDFH* [$master getName]] && [[$term getMTerm] getName] eq "CLK"} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [$term isInputSignal]} {
                foreach out [[$term getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
        if {$driver ne "" && $sinks && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            lappend found [list [$driver getInst] {*}[[$driver getInst] getLocation]]
        }
    }
    return $found
}
foreach entry $bank_clocks {
    lassign $entry term net
    set bank [$term getInst]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [leaves_below $net] {
        lassign $leaf leaf_buffer leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} { flow_fail "no register leaf below [$net getName] for [$bank getName]" }
    set name [string map {. _} [$bank getName]]
    set buffer [odb::dbInst_create $block [$best getMaster] ${name}_clock_buffer]
    set bank_net [odb::dbNet_create $block ${name}_clock]
    $bank_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $bank_net
    $term connect $bank_net
    $buffer setLocation [expr {max($x - 2000, [[$block getCoreArea] xMin])}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s/clk on a copy of %s, %.1f um away" [$bank getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement
global_connect

# Port budgets from the tree
# The constraints are read again with the tree built, so that the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_cts_tree
report_clock_figures $reports/5_cts_tree_clock.rpt

# Repair, setup at SS and hold at FF with both corners loaded
# The bank inputs want about 50 ps of hold, which the buffers take from the
# room left in the bank halos.
repair_design
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_top_chains

estimate_parasitics -placement
report_stage 5_cts
report_clock_figures $reports/5_cts_clock.rpt
write_db $::env(RESULTS)/5_cts.odb
