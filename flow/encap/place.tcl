# Repair and legal placement of the top after the chains are stitched

source $::env(FLOW_DIR)/encap/setup.tcl
source $::env(FLOW_DIR)/encap/chains.tcl
read_db $::env(RESULTS)/4_stitch.odb
read_constraints $::env(SDC)
check_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Design repair and legal placement
# The scan enable is held low by case analysis, which hides its slew and
# load from repair, so the case is lifted while its buffer tree is built.
# Wires are cut every 60 um, so the ingress runs down the spine get
# repeaters at about the spacing that suits M6 and M7.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 60
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Timing repair at placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_supplies
check_macros
check_top_chains

estimate_parasitics -placement
source $::env(FLOW_DIR)/encap/report.tcl

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
