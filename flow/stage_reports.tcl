# Reports of a stage: slack at each corner, the tree, and the port registers'
# spread around the mean clock arrival, which the port budgets count from

proc report_stage {stage} {
    set file $::env(RESULTS)/reports/${stage}_timing.rpt
    sta::with_output_to_variable text {
        foreach corner {ss ff} {
            report_checks -path_delay max -corner $corner -format end -endpoint_path_count 1 -group_path_count 3
            report_checks -path_delay min -corner $corner -format end -endpoint_path_count 1 -group_path_count 3
        }
        report_worst_slack -max
        report_worst_slack -min
        report_tns -max
        report_tns -min
        report_clock_latency
        report_clock_skew
        report_clock_skew -hold
    }
    set out [open $file w]
    puts $out $text
    close $out
    puts $text
}

proc port_registers {} {
    set found {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ne "clk"} { lappend inputs $port }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set found [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set found [get_full_name [$pin instance]] 1
    }
    return [dict keys $found]
}

proc report_clock_figures {file} {
    set ports {}
    foreach inst [port_registers] { dict set ports $inst 1 }
    set out [open $file w]
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set spread 0.0
        set worst ""
        set counted 0
        dict for {pin time} $pins {
            set inst [get_full_name [$pin instance]]
            if {![dict exists $ports $inst]} continue
            incr counted
            set off [expr {abs($time - $mean)}]
            if {$off > $spread} { set spread $off; set worst $inst }
        }
        set line [format "%s: registers %d, latency %.1f to %.1f ps, mean %.1f, skew %.1f; %d port registers within %.1f ps of the mean (worst %s)" \
            $corner [llength $times] $low $high $mean [expr {$high - $low}] $counted $spread $worst]
        puts $out $line
        puts $line
    }
    close $out
}
