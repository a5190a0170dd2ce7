# Cell and macro timing of one corner (CORNER is SS or FF)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)

foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        # FF has two releases of SIMPLE_RVT; the sign-off reads the 211120 one.
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
# The top's threshold swap after routing uses super-low-threshold buffers and
# inverters.
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_*.lib.gz]

# The SRAMs have a typical view only, which serves every corner.
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
