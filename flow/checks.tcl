# Checks that stop the flow

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# SDC queries that match nothing
# OpenSTA only warns when a pattern finds no object, so each pattern of a query
# is tried alone while the constraints are read, and an empty one stops the run.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc strict_query {command args} {
    set options {}
    set patterns {}
    set takes_value 0
    foreach word $args {
        if {$takes_value} {
            lappend options $word
            set takes_value 0
        } elseif {[string match -* $word]} {
            lappend options $word
            if {$word in {-of_objects -filter}} { set takes_value 1 }
        } else {
            set patterns $word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {![llength [::unchecked::$command {*}$options -quiet [list $pattern]]]} {
                flow_fail "constraint matches nothing: $command $pattern"
            }
        }
    }
    return [::unchecked::$command {*}$args]
}

proc read_constraints {sdc} {
    namespace eval ::unchecked {}
    foreach command $::sdc_queries {
        rename ::$command ::unchecked::$command
        interp alias {} ::$command {} strict_query $command
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command $::sdc_queries {
        interp alias {} ::$command {}
        rename ::unchecked::$command ::$command
    }
    if {$failed} { flow_fail "constraints not read: $message" }
}

# Unconstrained endpoints, inputs without delay, missing clocks, loops
proc check_constraints {} {
    sta::with_output_to_variable report { check_setup -verbose }
    if {[string trim $report] ne ""} {
        puts $report
        flow_fail "check_setup is not clean"
    }
}

# Macro placement
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { flow_fail "macro $name is not fixed" }
        if {[$inst getOrient] ni {R0 MX MY R180}} { flow_fail "macro $name is turned ([$inst getOrient])" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { flow_fail "macro $name is off the manufacturing grid" }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                flow_fail "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    if {![llength $macros]} { flow_fail "no macro found" }
    puts "macros checked: [llength $macros]"
}

# Supply pins of every instance on a supply net of their kind
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set kind [[$term getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$open < 10} { puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { flow_fail "$open supply pins are not connected" }
}

proc check_grid {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { flow_fail "grid of $net: $message" }
    }
}

# Scan chains, traced from each scan_in through buffers and inverters to the
# next scan input, until scan_out; every scan flop must sit on exactly one chain.
# Timing repair may drive a wide QN net through a clock inverter (CKINVDC).
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend found $port }
        }
    }
    return $found
}

proc check_chains {count} {
    set block [ord::get_db_block]
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    set chained 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            set next [chain_next $net]
            if {[llength $next] != 1} { flow_fail "chain $chain breaks after $length flops: [llength $next] successors" }
            if {[string match *dbInst* $next]} {
                incr length
                set net [[$next findITerm QN] getNet]
            } elseif {[$next getName] eq "scan_out\[$chain\]"} {
                break
            } else {
                flow_fail "chain $chain ends on [$next getName]"
            }
            if {$length > $flops} { flow_fail "chain $chain loops" }
        }
        puts "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
        incr chained $length
    }
    if {$chained != $flops} { flow_fail "$chained of $flops scan flops are on the chains" }
}
