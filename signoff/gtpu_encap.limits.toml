# gtpu_encap: top level of the GTP-U encapsulation engine, with four gtpu_slice partitions
kind = "block"
kit = "asap7"

# Planned size of the top's own logic about 16,000 cells; this is a ceiling at twice that estimate.
cells = 32000

[limits]
# Static IR drop within 3% per rail, shared as 2.0% in the slice and 1.0% at the top.
ir_drop_pct = 1.0

[routing]
# The top routes to M7, signals and supplies alike.
top_layer = "M7"
top_supply_layer = "M7"

[power]
# 2 mW for each 2048x39 session bank.
macro_mw.fakeram7_2048x39 = 2.0

# Main clock 1.125 GHz at SS, 0.63 V, 100 C; uncertainty 27 ps setup, 8 ps hold.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# APB clock 100 MHz, asynchronous to clk.
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# APB input and output delay 4.5 ns.
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Packet buffer interfaces, descriptor and packet, with their ready outputs: 355 ps outside the block.
[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Egress interfaces to the farther MACs, with their ready inputs: 445 ps outside the block.
[[timing.port]]
name = "out*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In scan shift every data port has 4.5 ns of the 10 ns shift clock.
[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained egress: a slice emits ceil((H+P)/32) beats per packet, one a cycle.
[[goal]]
figure = "bench_egress_efficiency_pct"
min = 99.0

# The L around the north-east notch, fixed at RTL freeze. The figure counts the
# L's box of 451.0 x 435.24 um; the L itself is 147,223 um2.
[[goal]]
figure = "die_area_um2"
max = 196300
