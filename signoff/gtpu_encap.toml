include = "signoff/gtpu_encap.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/gtpu_encap/1_synth.v"
def = "build/gtpu_encap/6_final.def"
gds = "build/gtpu_encap/6_final.gds"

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
lef = "build/gtpu_slice/views/gtpu_slice.lef"
gds = "build/gtpu_slice/6_final.gds"
lib = { slow = "build/gtpu_slice/views/gtpu_slice_ss.lib", typical = "build/gtpu_slice/views/gtpu_slice_tt.lib", fast = "build/gtpu_slice/views/gtpu_slice_ff.lib" }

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

# Flattened as the mutant runs read it, the unmutated APB slave hangs its
# first access in the simulator, while the same netlist with every signal kept
# visible, and the RTL itself, pass. Its logic is left to the bench's APB runs.
[[mutants.keep]]
module = "gtpu_apb"
reason = "the simulator hangs the flattened but unmutated slave on its first access, which the same netlist with visible signals and the RTL do not"
