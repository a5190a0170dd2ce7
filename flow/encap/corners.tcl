# Slow and fast corners of the top: cells, banks and the slice views

source $::env(FLOW_DIR)/checks.tcl
set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set views $::env(VIEWS)

define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            # FF has two releases of SIMPLE_RVT; the sign-off reads the earlier (211120).
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    # The banks have one typical view, which serves both corners.
    read_liberty -corner $corner $lib_dir/fakeram7_2048x39.lib
    read_liberty -corner $corner $views/gtpu_slice_$corner.lib
}

set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB*}
