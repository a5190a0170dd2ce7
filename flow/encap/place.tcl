# Placement of the top's own cells around the slices and banks

source $::env(FLOW_DIR)/encap/setup.tcl
read_db $::env(RESULTS)/3_pdn.odb
read_constraints $::env(SDC)
check_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Port buffers
# Every port gets a buffer at the top, so the egress buffers end up in the
# column on the west edge and the ingress ones at the notch.
buffer_ports

# Global placement
# The top's own cells fill a few percent of the free area, so the target
# density is kept low enough that the lookup logic is not packed into one
# corner of the foot.
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1

# Design repair and legal placement
estimate_parasitics -placement
repair_design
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

estimate_parasitics -placement
source $::env(FLOW_DIR)/encap/report.tcl

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
