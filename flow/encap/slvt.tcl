# Super-low-threshold buffers and inverters of the top
# Only the threshold swap after routing takes them (vt_swap.tcl), and every
# later step of the top that times the routed database reads them with the
# rest of the cells. Their abstracts differ from the LVT cells' in the
# threshold layers alone, so a swap moves no pin and no wire.

proc read_slvt_lef {} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
}

# The Liberty of one corner (SS, TT or FF), for the named timing corner when
# several are loaded
proc read_slvt_liberty {tag {corner ""}} {
    set lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_*.lib.gz]
    if {$corner eq ""} {
        read_liberty $lib
    } else {
        read_liberty -corner $corner $lib
    }
}
