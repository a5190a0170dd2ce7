# Global placement of the top's own cells around the slices and banks

source $::env(FLOW_DIR)/encap/setup.tcl
read_db $::env(RESULTS)/3_pdn.odb
read_constraints $::env(SDC)
check_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7

# Port buffers
# Every port gets a buffer at the top, so the egress buffers end up in the
# column on the west edge and the ingress ones at the notch. The scan chain
# ends get theirs when the chains are stitched.
buffer_ports

# The top's own cells fill a few percent of the free area, so the target
# density is kept low enough that the lookup logic is not packed into one
# corner of the foot.
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

write_db $::env(RESULTS)/4_global.odb
