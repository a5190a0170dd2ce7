# Hand-off views of the routed top, one corner a session: Liberty and SPEF,
# and the abstract with the slow corner

source $::env(FLOW_DIR)/checks.tcl
source $::env(TOOL_HOOKS)
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set corner_name [string tolower $corner]
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Only this corner's Liberty is loaded, or the fast view would take the slow
# clock-to-output and hide hold above the top.
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        # FF has two releases of SIMPLE_RVT; the sign-off reads the earlier (211120).
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
source $::env(FLOW_DIR)/encap/slvt.tcl
read_slvt_liberty $corner
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $::env(VIEWS)/gtpu_slice_$corner_name.lib
read_db $::env(RESULTS)/6_final.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/gtpu_encap_$corner_name.spef

# The timer takes its wires from a second extraction for timing. Timed from
# the first one, the clock latencies here came out a third short of those of
# the flow and the sign-off.
extract_for_timing $platform/rcx_patterns.rules

# Constraints without the port drivers
# write_timing_model would count the driving cell into every arc, so the
# view is written from a copy of the SDC without it.
set source [open $::env(SDC)]
set text [read $source]
close $source
set copy [open $out/gtpu_encap.views_$corner_name.sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $copy
set ::clock_tree_built 1
read_constraints $out/gtpu_encap.views_$corner_name.sdc
set_propagated_clock [all_clocks]

report_clock_latency
write_timing_model -library_name gtpu_encap_$corner_name -cell_name gtpu_encap $out/gtpu_encap_$corner_name.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/gtpu_encap.lef
}
