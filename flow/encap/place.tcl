# Repair and legal placement of the top after the chains are stitched

source $::env(TOOL_HOOKS)
source $::env(FLOW_DIR)/encap/setup.tcl
source $::env(FLOW_DIR)/encap/chains.tcl
read_db $::env(RESULTS)/4_stitch.odb
# Repairs from here on buffer for slew, load and wire length, and not against
# crosstalk over the slices, which no limit asks for, and they leave every
# port its buffer; the database keeps both settings.
repair_for_limits_only
keep_port_buffers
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
# Wires are not cut for length alone: with every wire cut at 60 um this
# repair put 3,271 buffers on 1,830 nets, and setup at global route was no
# better than without it; timing repair buffers the runs that need it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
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
