# Timing and clock figures of a stage: slack at SS and FF, the top's own
# registers on each clock, and the clock pins of the slices and banks

proc report_stage {stage} {
    set file $::env(RESULTS)/reports/${stage}_timing.rpt
    sta::with_output_to_variable text {
        foreach corner {ss ff} {
            report_checks -path_delay max -corner $corner -format end -endpoint_path_count 1 -group_path_count 5
            report_checks -path_delay min -corner $corner -format end -endpoint_path_count 1 -group_path_count 5
        }
        report_worst_slack -max
        report_worst_slack -min
        report_tns -max
        report_tns -min
    }
    set out [open $file w]
    puts $out $text
    close $out
    puts $text
    set summary [format "%s: setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps TNS %.0f ps" $stage \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
    puts $summary
    set out [open $::env(RESULTS)/reports/summary.txt a]
    puts $out $summary
    close $out
}

# Latency of a clock pin at one corner, midway between early and late, in ps
proc clock_pin_arrival {pin corner clock} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

# Registers that a port reaches without another register between
proc port_registers {} {
    set found {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk pclk}} { lappend inputs $port }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [get_full_name $inst] ne ""} { dict set found [get_full_name $inst] 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set found [get_full_name [$pin instance]] 1
    }
    return $found
}

proc report_clock_figures {file} {
    set ports [port_registers]
    set out [open $file w]
    foreach clock {clk pclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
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
            puts $out [format "%s %s: registers %d, latency %.1f to %.1f ps, mean %.1f, skew %.1f; %d port registers within %.1f ps of the mean %s" \
                $clock $corner [llength $times] $low $high $mean [expr {$high - $low}] $counted $spread $worst]
        }
    }

    # Slices and banks, which the sign-off's skew figures leave out
    foreach corner {ss ff} {
        set line "clk $corner, clock pins:"
        foreach pattern {u_slice*/clk u_lookup.u_bank*.u_ram/clk} {
            foreach pin [get_pins -quiet $pattern] {
                set time [clock_pin_arrival [get_full_name $pin] $corner clk]
                if {$time ne ""} { append line [format " %s %.1f" [get_full_name $pin] $time] }
            }
        }
        puts $out $line
    }
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}
