# Scan chains stitched by location after global placement

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/4_global.odb
set block [ord::get_db_block]

# Four chains, each a quarter of the scan flops taken as a band from south to
# north. Inside a band the chain runs west and back east along four strips,
# so it starts and ends near the scan ports on the east edge.
set chains 4
set strips 4

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
puts "scan flops: $count"

proc slice_list {items parts part} {
    set size [llength $items]
    lrange $items [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]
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

# Every port that switches gets a buffer, placed at its pin for legalization.
proc port_buffer {port input output name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set box [$port getBBox]
    $buffer setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2000)}] [$box yMin]
    $buffer setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lsort -integer -index 2 [slice_list $flops $chains $chain]]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set row [lsort -integer -index 1 [slice_list $band $strips $strip]]
        if {$strip % 2 == 0} { set row [lreverse $row] }
        lappend order {*}[lmap item $row { lindex $item 0 }]
    }

    # Chain head on scan_in, behind a port buffer
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} { flow_fail "scan_in\[$chain\] has no net" }
    set previous [odb::dbNet_create $block "scan_head_$chain"]
    port_buffer $scan_in [$scan_in getNet] $previous "scan_in_buffer_$chain"
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Chain tail on scan_out, in place of the constant that the RTL ties it to
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    set tail [odb::dbNet_create $block "scan_tail_$chain"]
    $scan_out disconnect
    $scan_out connect $tail
    if {$tied ne "NULL"} { drop_dead_driver $tied }
    port_buffer $scan_out $previous $tail "scan_out_buffer_$chain"
    puts "chain $chain: [llength $order] flops"
}

# The scan enable gets its buffer tree from repair_design in the next step.
check_chains $chains
check_supplies
write_db $::env(RESULTS)/4_stitch.odb
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS)/4_stitch.v
