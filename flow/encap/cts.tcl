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

# Slices behind the top's registers
# The tree balances the slices' registers to the top's. The egress readys run
# from the pins into the slices and the egress data from the slices to the
# pins, both against port budgets that count from the top's registers, and
# the readys are the tighter. Each slice's clock pin is therefore held back a
# step at a time while the readys gain more than the data lose, by no more
# than 25 ps at SS so that every port register stays within 30 ps of the
# common mean.
proc egress_slacks {} {
    set slacks {}
    foreach {from to} [list [get_ports out*_ready] [get_pins u_slice*/out_ready] \
                            [get_pins {u_slice*/out_valid u_slice*/out_data* u_slice*/out_start u_slice*/out_end u_slice*/out_empty*}] \
                            [get_ports {out*_valid out*_data* out*_start out*_end out*_empty*}]] {
        lappend slacks [get_property [find_timing_paths -from $from -to $to -path_delay max] slack]
    }
    return $slacks
}
proc slice_pin_mean {corner} {
    set sum 0.0
    foreach slice {0 1 2 3} { set sum [expr {$sum + [clock_pin_arrival u_slice$slice/clk $corner clk]}] }
    expr {$sum / 4}
}
set start [slice_pin_mean ss]
set delay_cell BUFx2_ASAP7_75t_L
for {set step 0} {$step < 4} {incr step} {
    lassign [egress_slacks] into from
    set held [expr {[slice_pin_mean ss] - $start}]
    puts [format "egress slack at SS: into the slices %.1f ps, out of them %.1f ps, slices held back %.1f ps" $into $from $held]
    if {$from - $into < 20 || $held > 15} break
    foreach slice {0 1 2 3} {
        set pin [[[$block findInst u_slice$slice] findITerm clk] getBBox]
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins u_slice$slice/clk] \
            -buffer_name slice${slice}_clock_delay_$step -net_name slice${slice}_clock_delay_$step \
            -location [list [expr {[$pin xMax] / double([$block getDbUnitsPerMicron]) + 1.0}] \
                           [expr {[$pin yMin] / double([$block getDbUnitsPerMicron])}]]
    }
    estimate_parasitics -placement
}
report_clock_figures $reports/5_cts_held_clock.rpt

# Repair, setup at SS and hold at FF with both corners loaded
# The bank inputs want about 50 ps of hold, which the buffers take from the
# room left in the bank halos.
# Delay cells are for hold alone. Taken as slew buffers they put 45 ps
# stages into the ingress runs. The scan enable's case is lifted so that its
# tree is repaired with the rest.
set_dont_use {HB*}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 15
unset_dont_use {HB*}
# Hold margin for placement estimates, as derived in the specification ("Hold
# margins by stage")
repair_timing -hold -hold_margin 4
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_top_chains

estimate_parasitics -placement
report_stage 5_cts
report_clock_figures $reports/5_cts_clock.rpt
write_db $::env(RESULTS)/5_cts.odb
