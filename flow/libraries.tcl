# Slow-corner views of the cells and the slice's macros

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set slice_macros {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64}

foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $slice_macros {
    read_liberty $lib_dir/$macro.lib
}

# Cells barred as in synthesis; the HB delay cells stay free for hold repair.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB*}
