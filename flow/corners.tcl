# Slow and fast corners, for setup at SS and hold at FF

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set slice_macros {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64}

define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            # FF has two releases of SIMPLE_RVT; the sign-off reads the earlier (211120).
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    # The macros have one typical view, which serves both corners.
    foreach macro $slice_macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB*}
