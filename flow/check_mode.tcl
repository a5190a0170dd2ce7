# Constraints of one mode against the stitched slice

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/4_stitch.odb
read_constraints $::env(SDC)
check_constraints
puts "constraints clean: $::env(SDC)"
