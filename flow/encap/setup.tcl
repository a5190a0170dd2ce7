# Timing views of the top: cells and slice macros as for the slice, then the banks and the slice

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)

set views $::env(VIEWS)
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $views/gtpu_slice_ss.lib
