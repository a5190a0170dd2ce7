# Threshold recovery on a routed level: low-threshold (LVT) gates that have
# setup slack to spare become their regular-threshold (RVT) twins, which leak
# less. The twins have the same abstract, so no cell moves and no wire
# changes. Registers, clock gates, the clock tree and cells under dont_touch
# keep their cells.
#
# recover_vt TARGET GUARD ROUNDS REPORT: every LVT gate whose worst setup
# slack is at least TARGET + GUARD ps is swapped; then, while some setup path
# keeps less than TARGET ps, the gates swapped on such paths or loading their
# nets go back to LVT, at most ROUNDS times. Paths that kept less than TARGET
# before keep their gates, so a worst slack under TARGET stays where it was.
# Hold only gains from slower gates, but the caller times it too. Writes
# REPORT (cell, LVT master, RVT master, slack before) and returns the count.

proc vt_gate_slack {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vt_clock_cell {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc recover_vt {target guard rounds report} {
    set swapped [dict create]
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} continue
        if {[vt_clock_cell $cell]} continue
        # Cells under dont_touch (the port buffers) keep theirs.
        if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} continue
        set slack [vt_gate_slack $cell]
        if {$slack eq "" || $slack < $target + $guard} continue
        dict set swapped [get_full_name $cell] [list $master ${base}_ASAP7_75t_R $slack]
    }
    puts "LVT gates with at least [expr {$target + $guard}] ps of setup slack: [dict size $swapped]"
    dict for {name entry} $swapped {
        replace_cell [get_cells $name] [lindex $entry 1]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set back 0
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $target] {
            # The gates on the path, and those that load its nets, since an
            # RVT input has another capacitance
            set names {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_port]} { lappend names [get_full_name [get_cells -of_objects $pin]] }
                foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    lappend names [get_full_name [get_cells -of_objects $load]]
                }
            }
            foreach name [lsort -unique $names] {
                if {![dict exists $swapped $name]} continue
                replace_cell [get_cells $name] [lindex [dict get $swapped $name] 0]
                dict unset swapped $name
                incr back
            }
        }
        puts "round $round: $back gates back to LVT"
        if {$back == 0} break
    }
    set out [open $report w]
    puts $out "# cell, LVT master, RVT master, worst setup slack before the swap (ps)"
    dict for {name entry} $swapped {
        puts $out "$name [lindex $entry 0] [lindex $entry 1] [format %.1f [lindex $entry 2]]"
    }
    close $out
    return [dict size $swapped]
}

# restore_lvt TARGET ROUNDS REPORT: the reverse, for a late change on a
# recovered layout. While some setup path keeps less than TARGET ps, every
# RVT gate on such a path that the recovery could have swapped (no register,
# clock gate, clock tree cell or cell under dont_touch) goes back to its LVT
# twin, at most ROUNDS times. Writes REPORT and returns the count.
proc restore_lvt {target rounds report} {
    set restored {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set names {}
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $target] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                lappend names [get_full_name [get_cells -of_objects $pin]]
            }
        }
        set count 0
        foreach name [lsort -unique $names] {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} continue
            if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} continue
            if {[vt_clock_cell $cell]} continue
            if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
            replace_cell $cell ${base}_ASAP7_75t_L
            lappend restored [list $name $master ${base}_ASAP7_75t_L]
            incr count
        }
        puts "round $round: $count gates back to LVT"
        if {$count == 0} break
    }
    set out [open $report w]
    puts $out "# cell, RVT master, LVT master"
    foreach entry $restored { puts $out [join $entry " "] }
    close $out
    return [llength $restored]
}
