# gtpu_slice functional mode, times in ps and capacitance in fF

# Clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low in functional operation, so the scan inputs of the flops
# and the test enable of the clock gates are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]
# Output slew: the top's wire beyond each pin and the 5% that the slice's
# timing views add to every arc must stay under the cells' 320 ps, so the
# slice keeps its outputs under 250 ps. Without this limit, an output buffer
# that placement drew 146 um away from its pin left 352 ps at SS.
set_max_transition 250 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# Ingress, from the notch edges across the spine
set ingress_inputs [get_ports {in_desc_valid in_desc_data[*] in_desc_start in_desc_end in_desc_empty[*]
                               in_pkt_valid in_pkt_data[*] in_pkt_start in_pkt_end in_pkt_empty[*]}]
set ingress_outputs [get_ports {in_desc_ready in_pkt_ready}]
set_input_delay {*}$clk_mean -max 505 $ingress_inputs
set_input_delay {*}$clk_mean -min 0 $ingress_inputs
set_output_delay {*}$clk_mean -max 505 $ingress_outputs
set_output_delay {*}$clk_mean -min 0 $ingress_outputs

# Egress, through the top's west buffer column
set egress_outputs [get_ports {out_valid out_data[*] out_start out_end out_empty[*]}]
set egress_inputs [get_ports out_ready]
set_output_delay {*}$clk_mean -max 520 $egress_outputs
set_output_delay {*}$clk_mean -min 0 $egress_outputs
set_input_delay {*}$clk_mean -max 520 $egress_inputs
set_input_delay {*}$clk_mean -min 0 $egress_inputs

# Lookup, to and from the registers at the banks' corner
set lookup_outputs [get_ports {lkup_req_valid lkup_req_session[*]}]
set lookup_inputs [get_ports {lkup_credit lkup_rsp_valid lkup_rsp_context[*]}]
set_output_delay {*}$clk_mean -max 250 $lookup_outputs
set_output_delay {*}$clk_mean -min 0 $lookup_outputs
set_input_delay {*}$clk_mean -max 250 $lookup_inputs
set_input_delay {*}$clk_mean -min 0 $lookup_inputs

# Configuration, statistics, enable and reset, to and from the top's registers
set control_inputs [get_ports {rst enable cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set control_outputs [get_ports {cfg_rdata[*] cfg_ack stat_pkt stat_pkt_bytes[*] stat_drop stat_len_err stat_desc_err}]
set_input_delay {*}$clk_mean -max 250 $control_inputs
set_input_delay {*}$clk_mean -min 0 $control_inputs
set_output_delay {*}$clk_mean -max 250 $control_outputs
set_output_delay {*}$clk_mean -min 0 $control_outputs

# Scan chain ends, routed like the control group
set_input_delay {*}$clk_mean -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_mean -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {scan_out[*]}]
