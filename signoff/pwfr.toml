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

[[timing.port]]                # the neighbours' port buffer and about 20 um of wire
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                # scan ports in functional mode, 30% of the clk_core period
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]
