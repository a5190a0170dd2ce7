include = "signoff/gtpu_slice.limits.toml"
design = "designs/gtpu_slice.json"

[files]
synth = "build/gtpu_slice/1_synth.v"
def = "build/gtpu_slice/6_final.def"
gds = "build/gtpu_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/gtpu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtpu_slice.shift.sdc"]
