include = "signoff/gtpu_encap.limits.toml"
design = "designs/gtpu_encap_eco2.json"
patience = 3

# Top of the second ECO revision (make eco2-top): the base top's routed
# database as it is, with the revision's slice views and layout in each slice
[files]
synth = "build/gtpu_encap/1_synth.v"
def = "build/eco/eco2/top/6_final.def"
gds = "build/eco/eco2/top/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "gtpu_slice"
lef = "build/eco/eco2/views/gtpu_slice.lef"
gds = "build/eco/eco2/6_final.gds"
lib = { slow = "build/eco/eco2/views/gtpu_slice_ss.lib", typical = "build/eco/eco2/views/gtpu_slice_tt.lib", fast = "build/eco/eco2/views/gtpu_slice_ff.lib" }
report = "build/signoff/gtpu_slice_eco2/report.json"

# No [frozen] table and no cells_added or cells_moved goal at this level.
# The revision's change is made once, in the partition, and its frozen check
# and targets stand in signoff/gtpu_slice_eco2.toml, whose keep list (logic,
# pins, outline, clock tree, placement) holds the slice's abstract as the top
# sees it. Nothing of the top is placed or routed again: its DEF is the base
# top's, so there is no change at this level to compare, and
# make eco2-top-frozen records that the two DEFs are equal.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/gtpu_encap.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtpu_encap.shift.sdc"]

# The slices' Liberty views are written with the slice's own 5% derates in
# their arcs (a setup arc of out_ready reads 50 ps against 23 ps without), so
# the top gives the four slice instances none of its own.
[timing]
depth_derates = "the slice timing views carry the slice's own 5% early and late derates in every arc, so the slice instances take a derate of 1.0 at the top to avoid counting them twice"

# Scan chain ends in the functional mode: no data, a tenth of the cycle outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.089]
output_ns = [0.0, 0.089]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and the scan enable
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.g_slice[*].u_slice_sync.meta", "u_reset.u_core_sync.meta"]
modes = ["func"]
reason = "rst_n is asynchronous at its pin and enters each clk domain only through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.meta"]
modes = ["func"]
reason = "presetn is asynchronous at its pin and enters the pclk domain only through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.ready_flag", "u_apb.request"]
reason = "the four-phase request and acknowledge and the sweep-done flag are single levels that each side holds until the other has seen them"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_address", "u_apb.held_write_data", "u_apb.held_strobe"]
to = ["u_apb.access_write", "u_apb.access_address", "u_apb.access_write_data", "u_apb.access_strobe"]
reason = "the command is held on the pclk side from before the request rises until the acknowledge has fallen, and the clk side takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_data", "u_apb.answer_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "the answer is held on the clk side from a cycle before the acknowledge rises until the next request, and the pclk side takes it on the synchronized acknowledge"

# APB4 inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers take whole-word accesses, so the byte address bits below the word are ignored, and the protection attributes are ignored by the specification"

# The workload runs pclk at the 10 ns that the functional mode signs off.
[power]
workload = "test=workload +pclk_ns=10"
