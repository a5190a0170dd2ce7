# Synthesis of one level, run as:
#   gatesyn tools/synth.tcl TOP SOURCES_FILE SDC OUT_DIR THREADS MACRO_LIBS [BLACKBOXES]

lassign $argv top sources_file sdc out_dir threads macro_libs blackboxes

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $threads

# Libraries: SS cells first, since the first file sets the units, then the macros
# SLVT is left out here and kept for later repair, because it is capped at a quarter of the cells.
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib $macro_libs {
    read_lef $lef_dir/[file rootname [file tail $lib]].lef
}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells
# DFFHQx4 has no scan twin, so every register must map to a DFFHQN that the scan
# swap can replace with an SDFH of the same drive. The xp cells are barred as in
# the kit's own flow, for pin access.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers keep their names and count, for the sign-off register check and for the ECO provisions
set_register_policy keep
set_keep_registers

# Sources
set sources {}
foreach line [split [string trim [read [open $sources_file]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
# Hardened partitions stay instances; their own flow builds them.
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_memories > $out_dir/synth_memories.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/1_synth.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
