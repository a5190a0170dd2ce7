# Floorplan, scan and layer targets of a level
# With PART=start, DB is the database after the scan swap and only the
# utilization is judged; with PART=placed, DB has the chains stitched and the
# rest is judged. Prints one line a target and exits 1 when any is missed.

set level $::env(LEVEL)
set failures 0

proc result {name ok text} {
    puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
}

proc microns {value} {
    expr {$value / 1000.0}
}

proc is_tap {inst} {
    string match TAPCELL* [[$inst getMaster] getName]
}

# Utilization at the start
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    if {[is_tap $inst]} continue
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "gtpu_slice" && $::env(PART) eq "start"} {
    result utilization [expr {$utilization >= 45.0 && $utilization <= 47.0}] \
        [format "%.1f%% of %.0f um2 (target 46%%)" $utilization $core_area]
}

if {$::env(PART) eq "start"} {
    puts [expr {$failures ? "TARGETS FAIL: $failures" : "TARGETS PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

# The rest on the placed database
set die [$block getDieArea]

# Macros: not turned, each with a keep-out on its pin side
set pin_side_halo 2.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set orient [$inst getOrient]
    result orientation [expr {$orient in {R0 MY MX R180}}] "$name $orient"
    if {[string match fakeram* [$master getName]] || [string match fakeregfile* [$master getName]]} {
        set box [$inst getBBox]
        set pins_west [expr {$orient in {R0 MX}}]
        set room 0.0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
            if {$pins_west && [$area xMin] < [$box xMin] && [$area xMax] >= [$box xMin]} {
                set room [expr {max($room, [microns [expr {[$box xMin] - [$area xMin]}]])}]
            }
            if {!$pins_west && [$area xMax] > [$box xMax] && [$area xMin] <= [$box xMax]} {
                set room [expr {max($room, [microns [expr {[$area xMax] - [$box xMax]}]])}]
            }
        }
        result keep-out [expr {$room >= $pin_side_halo}] [format "%s %.2f um on its pin side" $name $room]
    }
}

# Pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {$level eq "gtpu_slice"} {
        set wanted [expr {[string match out_* $name] ? "west" : "east"}]
    } elseif {[string match out* $name]} {
        set wanted west
    } elseif {[regexp {^in[01]_} $name]} {
        set wanted notch_west
    } elseif {[regexp {^in[23]_} $name]} {
        set wanted notch_south
    } else {
        set wanted south
    }
    if {$wanted eq "notch_west" || $wanted eq "notch_south"} {
        # The notch is the north-east quarter of the box.
        set box [$bterm getBBox]
        set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
        set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
        if {$wanted eq "notch_west"} {
            set ok [expr {abs([$box xMax] - $half_x) <= 100 && [$box yMin] >= $half_y}]
        } else {
            set ok [expr {abs([$box yMax] - $half_y) <= 100 && [$box xMin] >= $half_x}]
        }
    } else {
        set ok [expr {$side eq $wanted}]
    }
    if {!$ok} { lappend misplaced "$name ($side, wanted $wanted)" }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# Scan chains, traced from each scan input through SI and QN
proc flop_on_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {QN Q}} { return [$iterm getNet] }
    }
    return "NULL"
}

proc buffered_next {net} {
    # Search the buffer and inverter tree that repair may have put on a chain.
    set frontier [list $net]
    for {set depth 0} {$depth < 30 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            set flop [flop_on_net $net]
            if {$flop ne ""} { return [list flop $flop] }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                # A hardened slice passes its own chain through, from scan_in[k] to scan_out[k].
                if {[[$inst getMaster] isBlock] &&
                    [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
                    set out [$inst findITerm "scan_out\[$bit\]"]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    continue
                }
                if {[regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                    set out [output_of [$iterm getInst]]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set frontier $next
    }
    return [list end ""]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain_flops }
}
result scan-flops [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain flops"

set chained 0
set lengths {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} continue
    set net [$bterm getNet]
    set length 0
    set last ""
    set ending ""
    while 1 {
        lassign [buffered_next $net] kind what
        if {$kind ne "flop"} {
            set ending $what
            break
        }
        incr length
        set last [$what getName]
        set net [output_net $what]
        if {$net eq "NULL" || $length > 100000} break
    }
    # At the top, chains 0 to 15 run through a slice and hold no top flop.
    set through_slice [expr {$level ne "gtpu_slice" && $index < 16}]
    set ok [expr {$ending eq "scan_out\[$index\]" && ($length > 0 || $through_slice) && ![string match *meta* $last]}]
    result chain $ok "scan_in\[$index\]: $length flops to [expr {$ending eq {} ? {nothing} : $ending}], last $last"
    incr chained $length
    lappend lengths $length
}
set chain_count [expr {$level eq "gtpu_slice" ? 4 : 20}]
result chains [expr {[llength $lengths] == $chain_count && $chained == $scan_flops}] \
    "[llength $lengths] chains hold $chained of $scan_flops scan flops"

# Routing layers in the flow's settings
set top_layer [expr {$level eq "gtpu_slice" ? "M6" : "M7"}]
set highest 0
set scripts [expr {$level eq "gtpu_slice" ? [glob $::env(FLOW_DIR)/*.tcl] : [glob $::env(FLOW_DIR)/encap/*.tcl]}]
foreach script $scripts {
    set text [read [open $script]]
    foreach {match layer} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M\d+-M(\d+)} $text] {
        set highest [expr {max($highest, $layer)}]
    }
}
result routing-layers [expr {$highest > 0 && "M$highest" eq $top_layer}] \
    "highest signal layer in the flow M$highest, limit $top_layer"

# Threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
result slvt [expr {$slvt <= 0.25 * $cells}] [format "%d of %d cells (%.1f%%, limit 25%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

if {$failures} {
    puts "TARGETS FAIL: $failures"
    exit 1
}
puts "TARGETS PASS"
exit 0
