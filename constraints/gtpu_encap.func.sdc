# gtpu_encap functional mode, times in ps and capacitance in fF

# Clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan_en is low in functional operation, so the scan inputs of the flops
# and the test enable of the clock gates are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set pclk_mean [at_mean_arrival pclk]

# Packet buffer, descriptor and packet streams with their readys
set ingress_inputs [get_ports {in*_desc_valid in*_desc_data[*] in*_desc_start in*_desc_end in*_desc_empty[*]
                               in*_pkt_valid in*_pkt_data[*] in*_pkt_start in*_pkt_end in*_pkt_empty[*]}]
set ingress_outputs [get_ports {in*_desc_ready in*_pkt_ready}]
set_input_delay {*}$clk_mean -max 355 $ingress_inputs
set_input_delay {*}$clk_mean -min 0 $ingress_inputs
set_output_delay {*}$clk_mean -max 355 $ingress_outputs
set_output_delay {*}$clk_mean -min 0 $ingress_outputs

# Egress MACs
set egress_outputs [get_ports {out*_valid out*_data[*] out*_start out*_end out*_empty[*]}]
set egress_inputs [get_ports {out*_ready}]
set_output_delay {*}$clk_mean -max 445 $egress_outputs
set_output_delay {*}$clk_mean -min 0 $egress_outputs
set_input_delay {*}$clk_mean -max 445 $egress_inputs
set_input_delay {*}$clk_mean -min 0 $egress_inputs

# Scan chain ends
# They carry no data in this mode and are timed in full in the shift mode, so
# here only a tenth of the cycle is left outside. Chain 19 is on pclk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_mean -max 89 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_mean -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_mean -max 89 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_mean -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$pclk_mean -max 1000 [get_ports {scan_in[19]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$pclk_mean -max 1000 [get_ports {scan_out[19]}]
set_output_delay {*}$pclk_mean -min 0 [get_ports {scan_out[19]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$pclk_mean -max 4500 $apb_inputs
set_input_delay {*}$pclk_mean -min 0 $apb_inputs
set_output_delay {*}$pclk_mean -max 4500 $apb_outputs
set_output_delay {*}$pclk_mean -min 0 $apb_outputs

# Resets
# rst_n and presetn are asynchronous at the pins and enter only through the
# first stage of two-flop synchronizers. Their wires are bounded to one clk
# period so the release reaches every synchronizer in the same cycle, and hold
# is not checked, since the synchronizer resolves the arrival.
set_input_delay {*}$clk_mean 0 [get_ports rst_n]
set_input_delay {*}$pclk_mean 0 [get_ports presetn]
set rst_first_stages [get_pins {u_reset.g_slice*.u_slice_sync.meta*/D u_reset.u_core_sync.meta*/D}]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n] -to $rst_first_stages
set_false_path -hold -from [get_ports rst_n] -to $rst_first_stages
set_max_delay 888.8 -ignore_clock_latency -from [get_ports presetn] -to [get_pins {u_reset.u_apb_sync.meta*/D}]
set_false_path -hold -from [get_ports presetn] -to [get_pins {u_reset.u_apb_sync.meta*/D}]

# APB crossing, pclk to clk
# The request passes a two-flop synchronizer, and the held command words stay
# unchanged while it is high, so they are read at least two clk cycles after
# they settle. Each path is bounded to one clk period so the words settle before
# the synchronized request reaches their readers, and hold is not checked.
set to_clk [get_pins {u_apb.u_request_sync.meta*/D u_apb.access_write*/D u_apb.access_address*/D
                      u_apb.access_write_data*/D u_apb.access_strobe*/D}]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to $to_clk
set_false_path -hold -from [get_clocks pclk] -to $to_clk

# APB crossing, clk to pclk
# The acknowledge and ready levels pass two-flop synchronizers, and the answer
# words stay unchanged while the acknowledge is high. Bounded and without hold
# for the same reason as the other direction.
set to_pclk [get_pins {u_apb.u_ack_sync.meta*/D u_apb.u_ready_sync.meta*/D u_apb.apb_prdata*/D u_apb.apb_pslverr*/D}]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to $to_pclk
set_false_path -hold -from [get_clocks clk] -to $to_pclk
