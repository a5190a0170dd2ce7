# Tie cells shared along a macro's edge
#
# Design repair gives every tied pin a tie cell of its own (the register
# files' write masks are tied high, 64 pins a macro), and the tool's own
# sharing merges none of them. A tie has no timing and the macro pins no
# limit that a few loads break, so the tied pins of one macro and one value,
# taken in their order along the edge, share one tie cell in groups of
# GROUP. The other tie cells and their nets go; the nets are routed anew.
# The shared ties and their nets are kept under dont_touch, since the
# repair on extracted wires would part them again (RSZ-9912).

proc share_macro_ties {group} {
    set block [ord::get_db_block]
    set removed 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set tied [dict create]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set drivers {}
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { lappend drivers [$other getInst] } else { incr loads }
            }
            if {[llength $drivers] != 1 || $loads != 1} continue
            set tie [lindex $drivers 0]
            set master [[$tie getMaster] getName]
            if {![regexp {^TIE(HI|LO)} $master]} continue
            set box [$term getBBox]
            set x [$box xMin]
            set y [$box yMin]
            dict lappend tied $master [list $term $tie $net $x $y]
        }
        dict for {master pins} $tied {
            set pins [lsort -integer -index 3 [lsort -integer -index 4 $pins]]
            for {set first 0} {$first < [llength $pins]} {incr first $group} {
                set keep [lindex $pins $first 2]
                foreach pin [lrange $pins [expr {$first + 1}] [expr {$first + $group - 1}]] {
                    lassign $pin term tie net
                    $term disconnect
                    $term connect $keep
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $net
                    incr removed
                }
                [lindex $pins $first 1] setDoNotTouch 1
                $keep setDoNotTouch 1
            }
        }
    }
    puts "tie cells shared along macro edges: $removed removed"
    return $removed
}
