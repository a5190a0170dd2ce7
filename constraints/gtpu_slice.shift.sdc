# gtpu_slice scan shift mode, times in ps and capacitance in fF

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The chains shift with scan_en held high for the whole mode.
set_case_analysis 1 [get_ports scan_en]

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

# Every data port has 4.5 ns of the shift clock outside the slice
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

set data_inputs [get_ports {rst enable in_desc_valid in_desc_data[*] in_desc_start in_desc_end in_desc_empty[*]
                            in_pkt_valid in_pkt_data[*] in_pkt_start in_pkt_end in_pkt_empty[*] out_ready
                            lkup_credit lkup_rsp_valid lkup_rsp_context[*] cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set data_outputs [get_ports {in_desc_ready in_pkt_ready out_valid out_data[*] out_start out_end out_empty[*]
                             lkup_req_* cfg_rdata[*] cfg_ack stat_* scan_out[*]}]
set_input_delay {*}$clk_mean -max 4500 $data_inputs
set_input_delay {*}$clk_mean -min 0 $data_inputs
set_output_delay {*}$clk_mean -max 4500 $data_outputs
set_output_delay {*}$clk_mean -min 0 $data_outputs
