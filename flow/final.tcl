# Final database, DEF and netlist, then timing on extracted wires

source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/stage_reports.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/6_vt.odb

set reports $::env(RESULTS)/reports
file mkdir $reports
check_placement -verbose
check_macros
check_supplies
check_chains 4
set faults [wiring_faults]
puts "wiring faults: $faults"
drt::check_drc -output_file $reports/6_final_drc.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# Timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 6_final
report_clock_figures $reports/6_final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
report_design_area > $reports/6_final_area.rpt
report_cell_usage >> $reports/6_final_area.rpt
