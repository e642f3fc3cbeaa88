include = "signoff/ningaui_sfe_1000.limits.toml"
design = "design_1000.json"

[files]
synth = "build/ningaui_sfe_1000/synth/ningaui_sfe.v"
def = "build/ningaui_sfe_1000/fill.def"
gds = "build/ningaui_sfe_1000/ningaui_sfe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_en is held off in the functional mode"
