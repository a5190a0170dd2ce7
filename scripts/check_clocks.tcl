# Clock insertion, skew and port-register spread of one level at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set spread_limit 30.0
set fanout_limit 64
set failures 0

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Timing at the corner
source [file join [file dirname [info script]] corner_libraries.tcl]
if {$level eq "gtpu_encap"} {
    read_liberty $lib_dir/fakeram7_2048x39.lib
    read_liberty $::env(VIEWS)/gtpu_slice_[string tolower $corner].lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
puts "level $level, corner $corner"
puts "database $::env(DB)"
puts "constraints $::env(SDC)"
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics $::env(SPEF)"
} elseif {[string match *6_* [file tail $::env(DB)]]} {
    source $::env(TOOL_HOOKS)
    extract_for_timing $platform/rcx_patterns.rules
    puts "parasitics extracted from the routed database"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# Register clock pins, the slices' own apart
set slice_pins {}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "gtpu_slice"} {
        lappend slice_pins $pin
    } else {
        lappend register_pins $pin
    }
}
set instance_pin {}
foreach pin $register_pins {
    dict set instance_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

# Tree
# A net that still drives more clock pins than a leaf of the tree may is
# taken to mean that no tree was built.
set sinks {}
foreach pin [concat $register_pins $slice_pins] {
    dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
set largest 0
dict for {net count} $sinks {
    if {$count > $largest} {
        set largest $count
        set largest_net $net
    }
}
figure clock_net_max_sinks $largest
if {$largest > $fanout_limit} {
    fail "no clock tree: $largest_net drives $largest clock pins"
}

# Port registers
# Registers whose data input is reached from an input port, or whose output
# reaches an output port, through combinational logic. Clock and scan ports
# are left out, and the slices' port registers lie inside their views.
set inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|pclk|scan_en|scan_in.*)$} [get_full_name $port]]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} { lappend outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $instance_pin $instance]} { dict set port_registers $instance 1 }
}

# Insertion, skew and spread per clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set port_arrivals {}
    foreach pin $register_pins {
        if {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $name] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        lappend arrivals $arrival
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_arrivals $arrival
        }
    }
    figure ${name}_registers [llength $arrivals]
    if {![llength $arrivals]} {
        fail "$name reaches no register"
        continue
    }
    set average [mean $arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    figure ${name}_insertion_min [format %.1f $low]
    figure ${name}_insertion_mean [format %.1f $average]
    figure ${name}_insertion_max [format %.1f $high]
    figure ${name}_skew [format %.1f [expr {$high - $low}]]
    set spread 0.0
    foreach arrival $port_arrivals {
        set spread [expr {max($spread, abs($arrival - $average))}]
    }
    figure ${name}_port_registers [llength $port_arrivals]
    figure ${name}_port_spread [format %.1f $spread]
    if {$name eq "clk"} { set clk_port_arrivals $port_arrivals }

    # The limit holds the functional clock, on which every data port runs.
    if {$name eq "clk" && $spread > $spread_limit} {
        fail [format "port registers of clk lie %.1f ps from the mean (limit %.0f ps)" $spread $spread_limit]
    }
}

# Port registers against the clock pin
# The slice's port registers as counted from its own clock pin, so that the
# top can place them behind each slice's pin arrival.
if {$level eq "gtpu_slice" && [info exists clk_port_arrivals] && [llength $clk_port_arrivals]} {
    set root_pins [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
    set root [get_property [lindex $root_pins 0] arrival_max_rise]
    set relative [lmap arrival $clk_port_arrivals { expr {$arrival - $root} }]
    figure clk_pin_port_count [llength $relative]
    figure clk_pin_port_mean [format %.2f [mean $relative]]
    figure clk_pin_port_min [format %.2f [tcl::mathfunc::min {*}$relative]]
    figure clk_pin_port_max [format %.2f [tcl::mathfunc::max {*}$relative]]
}

# Port registers of both levels
# Each slice's port registers lie at its clock pin's arrival plus their
# latency from the pin in the slice's own run at the same corner. Together
# with the top's own port registers they must lie within the limit of their
# common mean.
if {$level eq "gtpu_encap"} {
    set slice_figures {}
    if {[file exists $::env(SLICE_RESULT)]} {
        set handle [open $::env(SLICE_RESULT)]
        set text [read $handle]
        close $handle
        foreach key {count mean min max} {
            if {[regexp -line "^FIGURE clk_pin_port_$key (\\S+)\$" $text -> value]} { dict set slice_figures $key $value }
        }
    }
    if {[dict size $slice_figures] != 4} {
        fail "no slice port-register figures in $::env(SLICE_RESULT)"
    } else {
        set pins {}
        foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
            set pin [get_pins $slice/clk]
            set arrival [get_property $pin arrival_max_rise]
            figure ${slice}_clk_arrival [format %.1f $arrival]
            lappend pins $arrival
        }
        set count [dict get $slice_figures count]
        set total [expr {[tcl::mathop::+ {*}$clk_port_arrivals] + 0.0}]
        set members [llength $clk_port_arrivals]
        foreach arrival $pins {
            set total [expr {$total + $count * ($arrival + [dict get $slice_figures mean])}]
            incr members $count
        }
        set common [expr {$total / $members}]
        figure common_port_mean [format %.1f $common]
        set top_spread 0.0
        foreach arrival $clk_port_arrivals {
            set top_spread [expr {max($top_spread, abs($arrival - $common))}]
        }
        set slice_spread 0.0
        foreach arrival $pins {
            foreach key {min max} {
                set at [expr {$arrival + [dict get $slice_figures $key]}]
                set slice_spread [expr {max($slice_spread, abs($at - $common))}]
            }
        }
        figure top_port_spread_common [format %.1f $top_spread]
        figure slice_port_spread_common [format %.1f $slice_spread]
        foreach {what spread} [list "top's" $top_spread "slices'" $slice_spread] {
            if {$spread > $spread_limit} {
                fail [format "the %s port registers lie %.1f ps from the common mean (limit %.0f ps)" $what $spread $spread_limit]
            }
        }
    }
}

report_clock_skew -digits 1
report_clock_latency -digits 1

puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
