include = "signoff/pwfr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pwfr.v"
def = "build/route/pwfr.def"
gds = "build/route/pwfr.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwfr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/sram/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"
