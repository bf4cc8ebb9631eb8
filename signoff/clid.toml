# Huancayo-CLID sign-off configuration

include = "signoff/clid.limits.toml"
design = "design.json"

[files]
synth = "build/clid/synth/clid.v"
def = "build/clid/layout/final.def"
gds = "build/clid/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clid_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=sustained"
