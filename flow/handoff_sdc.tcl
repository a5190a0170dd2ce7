# Hand-off constraints of one level, mode and corner, in a session of their own
#
# The mode's SDC counts its port budgets from the mean clock arrival at the
# level's registers, through the sign-off's helper. With SOURCE=1 this session
# reads that SDC over the routed database and the corner's extracted wires and
# writes it back resolved (OUT): every port delay then names its reference
# register, and the file needs nothing beside the block's own netlist. With
# SOURCE=0 it reads OUT instead. Both write the same figures (FIGURES), worst
# slacks of the whole level and of its port paths, which make compares.

source $::env(FLOW_DIR)/checks.tcl
source $::env(TOOL_HOOKS)
set_thread_count $::env(THREADS)

set level $::env(LEVEL)
set corner $::env(CORNER)
set corner_name [string tolower $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Only this corner's Liberty, as the level's timing views are written
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        # FF has two releases of SIMPLE_RVT; the sign-off reads the earlier (211120).
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
if {$level eq "gtpu_slice"} {
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64} {
        read_liberty $lib_dir/$macro.lib
    }
} else {
    source $::env(FLOW_DIR)/encap/slvt.tcl
    read_slvt_liberty $corner
    read_liberty $lib_dir/fakeram7_2048x39.lib
    read_liberty $::env(SLICE_LIB)
}
read_db $::env(DB)
read_spef $::env(SPEF)
time_inputs_singly

set ::clock_tree_built 1
if {$::env(SOURCE)} {
    read_constraints $::env(SDC)
    write_sdc -digits 4 $::env(OUT)
} else {
    set text [read [set channel [open $::env(OUT)]]]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $line]} {
            flow_fail "$::env(OUT) still needs the helper: $line"
        }
    }
    read_constraints $::env(OUT)
}
# A load set after the wires were read is timed from the wires again.
read_spef $::env(SPEF)
check_constraints

# The worst slack of the paths that the options select, or "none"
proc worst_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [format %.3f $worst]
}

set figures [open $::env(FIGURES) w]
foreach {name delay selection} [list \
    setup max {} hold min {} \
    setup_from_inputs max [list -from [all_inputs]] hold_from_inputs min [list -from [all_inputs]] \
    setup_to_outputs max [list -to [all_outputs]] hold_to_outputs min [list -to [all_outputs]]] {
    puts $figures "$name [worst_slack $delay {*}$selection]"
}
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    puts $figures "setup_$clock_name [worst_slack max -to $clock]"
    puts $figures "hold_$clock_name [worst_slack min -to $clock]"
}
close $figures
