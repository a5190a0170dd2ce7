# Ingress of slices 2 and 3 on M6 and M7
# These nets run about 300 um from the notch down the spine within the
# 355 ps that the packet buffer leaves, so the whole buffered way between
# port and slice pin is kept on the top's two fastest layers.
proc buffered_way {net} {
    set found [list $net]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$other eq $term || $next eq "NULL" || [$next getSigType] ne "SIGNAL" || $next in $found} continue
                lappend found $next
                lappend nets $next
            }
        }
    }
    return $found
}
set ingress_nets {}
foreach slice {u_slice2 u_slice3} {
    foreach term [[[ord::get_db_block] findInst $slice] getITerms] {
        if {![string match in_* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        foreach net [buffered_way [$term getNet]] { dict set ingress_nets [$net getName] 1 }
    }
}
set names [dict keys $ingress_nets]
set nets [get_nets [lmap name $names { string map {[ \\[ ] \\]} $name }]]
puts "ingress nets of slices 2 and 3: [llength $names], found [llength $nets]"
keep_nets_on_layers M6-M7 $nets
