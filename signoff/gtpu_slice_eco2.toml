# The [frozen] table is written by the ECO run from its patch report, since
# the gates that it removes depend on the database it starts from.
include = ["signoff/gtpu_slice.limits.toml", "build/eco/eco2/frozen.toml"]
design = "designs/gtpu_slice_eco2.json"

# Revision with the second ECO (computed IPv4 UDP checksum), on top of the first, made by `make eco2` on the first ECO's routed slice
[files]
synth = "build/eco/eco2/1_synth.v"
def = "build/eco/eco2/6_final.def"
gds = "build/eco/eco2/6_final.gds"

# The bench runs the slice where it stands in the top, banks included.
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/gtpu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtpu_slice.shift.sdc"]

# Partition budgets, as derived in the budgets page; the slice keeps the rest
# of the period.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lkup_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.25]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "enable"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# Scan shift: every data port has 4.5 ns of the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Each change may add 150 cells and move 1,000 in the database it starts from.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1000
