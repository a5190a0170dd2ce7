# Global placement, timing driven, with port buffers

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/3_pdn.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl

# Clock wires are routed on M5 and above, not at the platform's mean.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
check_constraints

global_placement -timing_driven -routability_driven -density 0.60 -keep_resize_below_overflow 0

global_connect
check_macros
check_supplies
write_db $::env(RESULTS)/4_global.odb
