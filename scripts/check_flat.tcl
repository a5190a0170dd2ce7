# Flat timing of the top and the four slices, one mode and corner a session

set mode $::env(MODE)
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

proc read_lines {path} {
    if {[catch {open $path} file]} { abort "cannot read $path" }
    set text [read $file]
    close $file
    return [split $text \n]
}

# Design
# The corner's cells and macros, the files that sign-off reads. At FF the kit
# holds a second SIMPLE RVT library (250407), which sign-off leaves out. The
# sequential cells come from the copies without the clock gates' condition.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        must read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    must read_liberty $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The super-low-threshold buffers and inverters of the top's threshold swap
must read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64 fakeram7_2048x39} {
    must read_liberty $lib_dir/$macro.lib
}
puts "mode $mode, corner $corner"
puts "netlists $::env(TOP_NETLIST) $::env(SLICE_NETLIST)"
must read_verilog $::env(SLICE_NETLIST)
must read_verilog $::env(TOP_NETLIST)
must link_design gtpu_encap
if {[llength [get_cells -quiet $slices]] != [llength $slices]} { abort "the top has no instance of each slice" }
set leaves 0
set unmodelled 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq ""} { incr unmodelled }
}
puts "FIGURE cells $leaves"
if {$unmodelled} { abort "link: $unmodelled cells have no timing model" }

# Parasitics
# One flat file, in which each net that crosses a slice's port is a single
# network. Read per level (read_spef -path), such a net stays two networks,
# and its driver sees none of the wire beyond the port.
puts "parasitics $::env(SPEF)"
must read_spef $::env(SPEF)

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

# Port budgets
# The top's SDC counts its port budgets from the mean clock arrival at the
# registers, through the sign-off helper's at_mean_arrival. Flat, the helper
# would take the mean over the slices' registers too, which moves every port
# budget by the slices' own insertion delay. The top's sign-off counts only
# the top's own registers, so this proc does the same, and the SDC is read
# from a copy without the helper. Macros are no sinks of the tree.
proc at_mean_arrival {clock} {
    foreach other [all_clocks] { set_propagated_clock $other }
    set arrivals {}
    set unclocked 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $::slices} continue
        if {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {abs($early) > 1e6 || abs($late) > 1e6} {
            incr unclocked
            continue
        }
        lappend arrivals [list $name [expr {($early + $late) / 2}]]
    }
    if {![llength $arrivals]} { abort "at_mean_arrival: $clock reaches none of the top's registers" }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
    set ranked [lmap entry $arrivals { list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    puts [format "reference %s: %s, mean of %d top registers %.1f ps (%d without a clock arrival)" \
              $clock $nearest [llength $arrivals] $mean $unclocked]
    return [list -clock $clock -reference_pin [get_pins $nearest]]
}

puts "constraints $::env(SDC)"
set helper 0
set copy {}
foreach line [read_lines $::env(SDC)] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        incr helper
        continue
    }
    lappend copy $line
}
if {!$helper} { abort "$::env(SDC) does not source the sign-off helper, so its port budgets can't be placed flat" }
set sdc_copy $::env(FLAT_DIR)/${mode}_$corner.sdc
set file [open $sdc_copy w]
puts $file [join $copy \n]
close $file
must read_sdc $sdc_copy
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}
puts "clocks propagated"

# The slice's SRAMs have a typical view only and carry the 10% derate of the
# slice's own constraints, which the top's SDC does not name.
set slice_srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_64x64}]
if {[llength $slice_srams] != 3} { abort "the slice's SRAM models are not all loaded" }
set_timing_derate -early 0.90 -cell_delay $slice_srams
set_timing_derate -late 1.10 -cell_delay $slice_srams
puts "derates: the SDC's, and 0.90/1.10 on the slice's SRAMs"

# Known paths
# A path inside one slice or inside the top reads flat the slack of its own
# level's sign-off. The worst register paths of each level's sign-off at this
# mode and corner, and the worst at a macro pin, are timed again here.
proc path_slack {side from to} {
    set paths [find_timing_paths -path_delay $side -from [get_cells -of_objects [get_pins $from]] \
                   -through [get_pins $from] -to [get_pins $to]]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

proc known_cases {level report prefixes} {
    set found {setup {} hold {}}
    foreach line [read_lines $report] {
        lassign [split $line \t] kind side check index slack endpoint startpoint
        if {$kind ne "slack" || $check ni {setup hold}} continue
        if {[string first / $endpoint] < 0 || [string first / $startpoint] < 0} continue
        if {$level eq "top" && ([regexp {^u_slice[0-9]+/} $endpoint] || [regexp {^u_slice[0-9]+/} $startpoint])} continue
        if {![string is double -strict $slack]} { abort "unparsed line in $report: $line" }
        dict lappend found $check [list [expr {$slack * 1000.0}] $endpoint $startpoint]
    }
    set cases {}
    dict for {check entries} $found {
        if {![llength $entries]} { abort "$report has no $check paths of the $level" }
        set macro 0
        set register 0
        foreach entry [lsort -real -index 0 $entries] {
            lassign $entry slack endpoint startpoint
            set at_macro 0
            foreach pin [list $endpoint $startpoint] {
                set flat_pin [get_pins -quiet [lindex $prefixes 0]$pin]
                if {![llength $flat_pin]} { abort "$level pin $pin of $report is not in the flat netlist" }
                if {[get_property [get_property [get_cells -of_objects $flat_pin] liberty_cell] is_memory]} { set at_macro 1 }
            }
            if {$at_macro && $macro < 3} {
                incr macro
            } elseif {!$at_macro && $register < 6} {
                incr register
            } else {
                continue
            }
            lappend cases [list $check $slack $endpoint $startpoint]
        }
    }
    set checked 0
    foreach case $cases {
        lassign $case check slack endpoint startpoint
        set side [dict get {setup max hold min} $check]
        foreach prefix $prefixes {
            set flat [path_slack $side $prefix$startpoint $prefix$endpoint]
            incr checked
            if {$flat eq ""} {
                fail "known $level $check path $prefix$startpoint to $prefix$endpoint not found flat"
                continue
            }
            set line [format "KNOWN %s %s %s%s from %s: sign-off %.1f, flat %.1f ps" \
                          $level $check $prefix $endpoint $startpoint $slack $flat]
            puts $line
            if {abs($flat - $slack) > 1.0} { fail "known path differs by more than 1 ps: $line" }
        }
    }
    return $checked
}

set slice_report $::env(SLICE_SIGNOFF)/timing/$mode/$corner/sta.tsv
set top_report $::env(TOP_SIGNOFF)/timing/$mode/$corner/sta.tsv
puts "known paths from $slice_report and $top_report"
set known [known_cases slice $slice_report [lmap slice $slices { string cat $slice / }]]
incr known [known_cases top $top_report {{}}]
puts "FIGURE known_paths $known"

# Slack
set tag ${mode}_[string tolower $corner]
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { abort "no $check paths" }
    set worst [lindex $paths 0]
    set wns [get_property $worst slack]
    set ends "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"

    # The paths found above are gone once the timer searches again.
    sta::with_output_to_variable text [list report_tns -$side -digits 1]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns]} { abort "report_tns: $text" }
    puts [format "FIGURE %s_%s_wns %.1f" $tag $check $wns]
    puts "FIGURE ${tag}_${check}_tns $tns"
    puts "worst $check: $ends"
    if {$wns < 0} { fail "$check slack in $mode at $corner is negative" }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
