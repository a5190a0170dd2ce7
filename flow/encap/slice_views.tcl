# Abstract and timing view of the slice for the top, one corner a session

source $::env(FLOW_DIR)/checks.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Only this corner's Liberty is loaded. With two corners in one session the
# fast view takes the slow clock-to-output, which hides hold at the top.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        # FF has two releases of SIMPLE_RVT; the sign-off reads the earlier (211120).
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(SLICE_DB)
set block [ord::get_db_block]

# The tree is timed as built once the clock port no longer drives the sinks directly
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads < 50}]
puts "clock port drives $clock_loads pins, tree built: $::clock_tree_built"

# Constraints without the port driver
# write_timing_model would count the clock port's driving cell into every arc
# (about 25 ps), so the view is written from a copy of the SDC without it.
set source [open $::env(SLICE_SDC)]
set text [read $source]
close $source
set copy [open $views/gtpu_slice.views.sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $copy
read_constraints $views/gtpu_slice.views.sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Wires as far as the database has them
source $platform/setRC.tcl
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}
if {$placed} { estimate_parasitics -placement }
puts "slice database [file tail $::env(SLICE_DB)], $placed placed cells"

set corner_name [string tolower $corner]
set view $views/gtpu_slice_$corner_name.lib
write_timing_model -library_name gtpu_slice_$corner_name -cell_name gtpu_slice $view

# Before the tree is built the model times the clock through the unbuffered
# clock gates (about 5 ns late), which the top would take as insertion delay.
# The clock tree arcs are dropped from such a view, so the top sees an ideal clock.
proc drop_clock_tree_arcs {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set group {}
    set depth 0
    foreach line $lines {
        if {[llength $group] || [string trim $line] eq "timing() \{"} {
            lappend group $line
            incr depth [regexp -all {\{} $line]
            incr depth [expr {-[regexp -all {\}} $line]}]
            if {!$depth} {
                if {![string match "*_clock_tree_path*" [join $group]]} { lappend kept {*}$group }
                set group {}
            }
            continue
        }
        lappend kept $line
    }
    set file [open $path w]
    puts -nonewline $file [join $kept \n]
    close $file
}
if {!$::clock_tree_built} { drop_clock_tree_arcs $view }

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/gtpu_slice.lef
}
