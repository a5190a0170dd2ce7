# Scan chains ordered by clock leaf, once the tree is built
#
# The chains were stitched by location before the tree existed, so chain
# neighbours often hang on different leaves of the tree. The shift path from
# one flop's QN to the next one's SI has almost no delay, so the clock skew
# between two leaves is enough to fail hold there, and each such pair took hold
# buffers. Here each chain keeps its flops (so its length and its ends stay),
# and they are put in a new order: the flops of one leaf follow each other, and
# the leaves follow a serpentine through the chain's band, as before. Only the
# SI pins and the scan-out buffer's input are wired anew; no cell moves.
#
# Needs: $block, chain_next from checks.tcl, and the chains as scan_stitch.tcl
# made them, each from its scan_in_buffer_N to its scan_out_buffer_N.

proc chain_flops {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set next [chain_next $net]
        if {[llength $next] != 1} { flow_fail "chain $chain breaks after [llength $flops] flops" }
        if {![string match *dbInst* $next]} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    if {[$next getName] ne "scan_out\[$chain\]"} { flow_fail "chain $chain ends on [$next getName]" }
    return $flops
}

# A buffer that repair put between a flop and its chain neighbour, and that
# now drives nothing, goes.
proc drop_idle_buffers {nets} {
    foreach net $nets {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            set loads 0
            foreach load [$out getITerms] { if {[$load isInputSignal]} { incr loads } }
            incr loads [llength [$out getBTerms]]
            if {$loads == 0} {
                puts "dropped [$inst getName], which drove only a scan input"
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
            }
        }
    }
}

proc order_chain_by_leaf {block chain strips} {
    set flops [chain_flops $block $chain]
    set count [llength $flops]
    # Leaves: the clock net at each flop's CLK pin
    set groups [dict create]
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend ys $y
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop $x $y]
    }
    set ys [lsort -integer $ys]
    # Strip edges: the band's flops split into equal counts by height, as the
    # stitch did
    set edges {}
    for {set strip 1} {$strip < $strips} {incr strip} {
        lappend edges [lindex $ys [expr {$strip * $count / $strips}]]
    }
    set placed [lrepeat $strips {}]
    dict for {leaf members} $groups {
        set sx 0; set sy 0
        foreach member $members { incr sx [lindex $member 1]; incr sy [lindex $member 2] }
        set cx [expr {$sx / [llength $members]}]
        set cy [expr {$sy / [llength $members]}]
        set strip 0
        foreach edge $edges { if {$cy >= $edge} { incr strip } }
        lset placed $strip [concat [lindex $placed $strip] [list [list $leaf $cx $members]]]
    }
    # Strips alternate east to west and west to east, starting and ending on
    # the east edge, where the scan ports are.
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set row [lsort -integer -index 1 [lindex $placed $strip]]
        set west_first [expr {$strip % 2 == 1}]
        if {!$west_first} { set row [lreverse $row] }
        foreach group $row {
            set members [lsort -integer -index 1 [lindex $group 2]]
            if {!$west_first} { set members [lreverse $members] }
            lappend order {*}[lmap member $members { lindex $member 0 }]
        }
    }
    if {[llength $order] != $count} { flow_fail "chain $chain: ordered [llength $order] of $count flops" }

    # Wiring: each SI to the previous flop's QN net
    set previous [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    set moves 0
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr moves
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set tail [[$block findInst "scan_out_buffer_$chain"] findITerm A]
    if {[$tail getNet] ne $previous} {
        $tail disconnect
        $tail connect $previous
    }
    set head [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
    drop_idle_buffers [concat [list $head] [lmap flop $flops { [$flop findITerm QN] getNet }]]
    # Neighbours that now share a leaf
    set shared 0
    for {set i 1} {$i < $count} {incr i} {
        if {[[[lindex $order $i] findITerm CLK] getNet] eq [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr shared
        }
    }
    set before 0
    for {set i 1} {$i < $count} {incr i} {
        if {[[[lindex $flops $i] findITerm CLK] getNet] eq [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr before
        }
    }
    puts "chain $chain: $count flops on [dict size $groups] clock nets; neighbours on one clock net $before before, $shared now; $moves SI pins wired anew"
}
