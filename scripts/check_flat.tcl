# Flat timing of the top and the four slices at one corner

set corner $::env(CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc abort {message} {
    puts "FAIL $message"
    puts "CHECK FAIL"
    exit 1
}

# Every read error ends the run.
proc must {args} {
    if {[catch {uplevel 1 $args} message]} { abort "[lindex $args 0]: $message" }
    return $message
}

# Design
source [file join [file dirname [info script]] corner_libraries.tcl]
must read_liberty $lib_dir/fakeram7_2048x39.lib
puts "corner $corner"
puts "netlists $::env(TOP_NETLIST) $::env(SLICE_NETLIST)"
must read_verilog $::env(SLICE_NETLIST)
must read_verilog $::env(TOP_NETLIST)
if {![must link_design -no_black_boxes gtpu_encap]} { abort "link: a cell has no timing model" }
set cells [llength [get_cells -hierarchical *]]
puts "FIGURE cells $cells"

# Parasitics
# Until the levels are routed and extracted, the SPEF files hold the
# estimates from placement, and the clocks stay ideal since no tree exists.
if {$::env(PARASITICS) eq "estimated"} {
    puts "parasitics: estimated parasitics from placement, no extraction yet"
} else {
    puts "parasitics: extracted"
}
puts "parasitics: top $::env(TOP_SPEF), slices $::env(SLICE_SPEF)"
foreach slice $slices {
    must read_spef -path $slice $::env(SLICE_SPEF)
}
must read_spef $::env(TOP_SPEF)

# Tie cells and outputs that drive nothing have no parasitics in the files.
# Any other driver without them is a net that the files do not match.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} continue
    if {$unannotated < 10} { puts "no parasitics on the net of $name" }
    incr unannotated
}
puts "FIGURE unannotated_drivers $unannotated"
if {$unannotated} { fail "$unannotated drivers have no parasitics" }

# Constraints
puts "constraints $::env(SDC)"
must read_sdc $::env(SDC)
if {$::env(PARASITICS) eq "extracted"} {
    set_propagated_clock [all_clocks]
    puts "clocks propagated"
} else {
    puts "clocks ideal"
}

# Slack
set tag [string tolower $corner]
foreach {side option} {setup -max hold -min} {
    sta::with_output_to_variable text { report_worst_slack $option -digits 1 }
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> wns
    sta::with_output_to_variable text { report_tns $option -digits 1 }
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns
    puts "FIGURE ${tag}_${side}_wns $wns"
    puts "FIGURE ${tag}_${side}_tns $tns"
    if {$wns < 0} { fail "$side slack at $corner is negative" }
}

report_checks -path_delay max -group_path_count 3 -fields {fanout slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
