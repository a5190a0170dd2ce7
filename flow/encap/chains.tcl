# The top's own scan chains, 16 to 19, traced from scan_in to scan_out

proc check_top_chains {} {
    set block [ord::get_db_block]
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    set chained 0
    set lines {}
    foreach chain {16 17 18 19} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while 1 {
            set next [chain_next $net]
            if {[llength $next] != 1} { flow_fail "chain $chain breaks after $length flops: [llength $next] successors" }
            if {[string match *dbInst* $next]} {
                incr length
                set last $next
                set net [[$next findITerm QN] getNet]
            } elseif {[$next getName] eq "scan_out\[$chain\]"} {
                break
            } else {
                flow_fail "chain $chain ends on [$next getName]"
            }
            if {$length > $flops} { flow_fail "chain $chain loops" }
        }
        if {$last eq "" || [string match *.meta* [$last getName]]} {
            flow_fail "chain $chain ends on [expr {$last eq {} ? {its input} : [$last getName]}]"
        }
        lappend lines "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\], last [$last getName]"
        incr chained $length
    }
    foreach line $lines { puts $line }
    if {$chained != $flops} { flow_fail "$chained of $flops scan flops are on the chains" }
    if {[info exists ::env(REPORTS)]} {
        file mkdir $::env(REPORTS)/reports
        set out [open $::env(REPORTS)/reports/chains.rpt w]
        puts $out [join $lines \n]
        close $out
    }
}
