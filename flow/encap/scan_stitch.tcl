# Scan chains of the top, stitched by location after global placement

source $::env(FLOW_DIR)/encap/setup.tcl
source $::env(FLOW_DIR)/encap/chains.tcl
read_db $::env(RESULTS)/4_global.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# Flops by clock
# Chains 16 to 18 take the clk flops in three bands from west to east, and
# chain 19 the pclk flops of the APB slave.
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$::block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend found [list $inst $x $y]
    }
    return $found
}
set clk_flops [scan_flops clk]
set pclk_flops [scan_flops pclk]
set total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
}
puts "scan flops: $total, on clk [llength $clk_flops], on pclk [llength $pclk_flops]"
if {[llength $clk_flops] + [llength $pclk_flops] != $total} { flow_fail "scan flops on no clock or on both" }

# Synchronizer pairs
# Each first stage is followed on its chain by its own second stage, so its
# output reaches only that flop and no chain can end on it.
set second_stage {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*)\.meta(\$.*)$} $name -> prefix suffix]} continue
    set next [$block findInst $prefix.q$suffix]
    if {$next eq "NULL"} { flow_fail "$name has no second stage" }
    dict set second_stage $name $next
}
puts "synchronizers: [dict size $second_stage]"
set followers [lmap next [dict values $second_stage] { $next getName }]

proc slice_list {items parts part} {
    set size [llength $items]
    lrange $items [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]
}

# Chain order: strips by x, run north and back south in turn, so a chain
# starts and ends near the scan pins on the south edge.
proc chain_order {flops strips} {
    set flops [lsort -integer -index 1 $flops]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set column [lsort -integer -index 2 [slice_list $flops $strips $strip]]
        if {$strip % 2} { set column [lreverse $column] }
        foreach item $column {
            set inst [lindex $item 0]
            if {[$inst getName] in $::followers} continue
            lappend order $inst
            if {[dict exists $::second_stage [$inst getName]]} {
                lappend order [dict get $::second_stage [$inst getName]]
            }
        }
    }
    return $order
}

proc drop_dead_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { drop_dead_driver $input }
}

# Port buffers of the chain ends, put at their pins for legalization
proc port_buffer {port input output name} {
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$::block findNet VDD]
    [$buffer findITerm VSS] connect [$::block findNet VSS]
    set box [$port getBBox]
    set core [$::block getCoreArea]
    $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}] [expr {max([$box yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
}

proc stitch {chain order} {
    set scan_in [$::block findBTerm "scan_in\[$chain\]"]
    set input [$scan_in getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $::block "scan_in_$chain"]
        $scan_in connect $input
    }
    if {[llength [$input getITerms]]} { flow_fail "scan_in\[$chain\] already has loads" }
    set previous [odb::dbNet_create $::block "scan_head_$chain"]
    port_buffer $scan_in $input $previous "scan_in_buffer_$chain"
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Tail in place of the constant that the RTL ties the port to
    set scan_out [$::block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    set tail [odb::dbNet_create $::block "scan_tail_$chain"]
    $scan_out disconnect
    $scan_out connect $tail
    if {$tied ne "NULL"} { drop_dead_driver $tied }
    port_buffer $scan_out $previous $tail "scan_out_buffer_$chain"
    puts "chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
}

set clk_chains 3
set clk_flops [lsort -integer -index 1 $clk_flops]
for {set band 0} {$band < $clk_chains} {incr band} {
    stitch [expr {16 + $band}] [chain_order [slice_list $clk_flops $clk_chains $band] 4]
}
stitch 19 [chain_order $pclk_flops 2]

# The scan enable gets its buffer tree in placement.
check_top_chains
check_supplies
write_db $::env(RESULTS)/4_stitch.odb
