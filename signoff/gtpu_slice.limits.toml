# gtpu_slice: one slice partition of the GTP-U encapsulation engine, hardened once and placed four times
kind = "block"
kit = "asap7"

# Planned size about 26,000 cells; this is a ceiling at twice that estimate.
cells = 52000

[limits]
# Static IR drop within 3% per rail, shared as 2.0% in the slice and 1.0% at the top.
ir_drop_pct = 2.0

[routing]
# Partitions route to M6, signals and supplies alike.
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 1 mW for each macro other than a 2048x39 bank.
macro_mw.fakeram7_64x256 = 1.0
macro_mw.fakeram_256x128 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# Main clock 1.125 GHz at SS, 0.63 V, 100 C; uncertainty 27 ps setup, 8 ps hold.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline from 46% utilization at the start of placement, 200.448 x 104.22 um,
# fixed at RTL freeze; late changes keep it.
[[goal]]
figure = "die_area_um2"
max = 20900
