# Views of the routed slice for the top, one corner a session: abstract,
# Liberty and SPEF

source $::env(FLOW_DIR)/checks.tcl
source $::env(TOOL_HOOKS)
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set corner_name [string tolower $corner]
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Only this corner's Liberty is loaded. With two corners in one session the
# fast view takes the slow clock-to-output, which hides hold at the top.
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        # FF has two releases of SIMPLE_RVT; the sign-off reads the earlier (211120).
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(RESULTS)/6_final.odb

# Extracted wires, before the constraints, so that the port budgets count
# from the routed tree's mean arrival
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/gtpu_slice_$corner_name.spef

# The timer takes its wires from a second extraction for timing. Timed from
# the first one, the registers' clock latencies came out about 90 ps short of
# the sign-off's, and the top balanced its tree to the short figure.
extract_for_timing $platform/rcx_patterns.rules
time_inputs_singly

# Constraints without the port driver
# write_timing_model would count the clock port's driving cell into every arc
# (about 25 ps), so the view is written from a copy of the SDC without it.
set source [open $::env(SDC)]
set text [read $source]
close $source
set copy [open $views/gtpu_slice.views_$corner_name.sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $copy
set ::clock_tree_built 1
read_constraints $views/gtpu_slice.views_$corner_name.sdc
set_propagated_clock [all_clocks]

report_clock_latency
write_timing_model -library_name gtpu_slice_$corner_name -cell_name gtpu_slice $views/gtpu_slice_$corner_name.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/gtpu_slice.lef
}
