# gtpu_encap scan shift mode, times in ps and capacitance in fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# The chains shift with scan_en held high for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The session banks have only a typical view, so they carry twice the cells' derate.
set bank_cells [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 0.90 -cell_delay $bank_cells
set_timing_derate -late 1.10 -cell_delay $bank_cells

# The slices' timing views are written with the slice's own 5% derates in
# every arc, so their arcs take no second derate here.
set slice_instances [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
set_timing_derate -early 1.0 -cell_delay $slice_instances
set_timing_derate -late 1.0 -cell_delay $slice_instances

# Every data port has 4.5 ns of the shift clock outside the block
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set pclk_mean [at_mean_arrival pclk]

set clk_inputs [get_ports {in*_desc_valid in*_desc_data[*] in*_desc_start in*_desc_end in*_desc_empty[*]
                           in*_pkt_valid in*_pkt_data[*] in*_pkt_start in*_pkt_end in*_pkt_empty[*]
                           out*_ready}]
set clk_outputs [get_ports {in*_desc_ready in*_pkt_ready out*_valid out*_data[*] out*_start out*_end out*_empty[*]}]
set_input_delay {*}$clk_mean -max 4500 $clk_inputs
set_input_delay {*}$clk_mean -min 0 $clk_inputs
set_output_delay {*}$clk_mean -max 4500 $clk_outputs
set_output_delay {*}$clk_mean -min 0 $clk_outputs

# Scan chain ends, chain 19 on pclk and the rest on clk
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_mean -max 4500 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_mean -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_mean -max 4500 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_mean -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$pclk_mean -max 4500 [get_ports {scan_in[19]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$pclk_mean -max 4500 [get_ports {scan_out[19]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {scan_out[19]}]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$pclk_mean -max 4500 $apb_inputs
set_input_delay {*}$pclk_mean -min 0 $apb_inputs
set_output_delay {*}$pclk_mean -max 4500 $apb_outputs
set_output_delay {*}$pclk_mean -min 0 $apb_outputs

# Resets, as in the functional mode
# rst_n and presetn are asynchronous at the pins and enter only through the
# first stage of two-flop synchronizers; their wires are bounded to the clk
# period of the functional mode, without a hold check.
set_input_delay {*}$clk_mean 0 [get_ports rst_n]
set_input_delay {*}$pclk_mean 0 [get_ports presetn]
set rst_first_stages [get_pins {u_reset.g_slice*.u_slice_sync.meta*/D u_reset.u_core_sync.meta*/D}]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n] -to $rst_first_stages
set_false_path -hold -from [get_ports rst_n] -to $rst_first_stages
set_max_delay 888.8 -ignore_clock_latency -from [get_ports presetn] -to [get_pins {u_reset.u_apb_sync.meta*/D}]
set_false_path -hold -from [get_ports presetn] -to [get_pins {u_reset.u_apb_sync.meta*/D}]

# APB crossing
# The two clocks stay asynchronous while shifting. Functional paths between
# them carry the same bound as in the functional mode, and the one scan chain
# on pclk never meets a chain on clk.
set to_clk [get_pins {u_apb.u_request_sync.meta*/D u_apb.access_write*/D u_apb.access_address*/D
                      u_apb.access_write_data*/D u_apb.access_strobe*/D}]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to $to_clk
set_false_path -hold -from [get_clocks pclk] -to $to_clk
set to_pclk [get_pins {u_apb.u_ack_sync.meta*/D u_apb.u_ready_sync.meta*/D u_apb.apb_prdata*/D u_apb.apb_pslverr*/D}]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to $to_pclk
set_false_path -hold -from [get_clocks clk] -to $to_pclk
