include = "signoff/ningaui_sfe.limits.toml"
design = "$copy/design.json"

# the patched copy and the layout judged; a fault run names a damaged layout here, and the mutant
# draws a copy of their own, so that a rebuild of the copy does not pull it from under them
[vars]
copy = "build/ignored_write/src"
final = "build/ignored_write/fill.def"

[files]
synth = "build/ignored_write/synth/ningaui_sfe.v"
def = "$final"
gds = "build/ignored_write/ningaui_sfe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# A metal-only change: every cell, filler and base layer stays as in release 1.2, and so does every
# wire above M3, the route's top layer (plan, Ignored-write ECO).
[frozen]
start = "build/mask_cost/fill.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_g34_flop0", "spare_g34_flop2"]
reason = "the two spare flops that take the staged flag and ignored_write join the clock leaf clknet_leaf_79_clk, which clocks no port register, as new sinks of the clock tree (plan, Ignored-write ECO)"

# the change's budget (plan, Ignored-write ECO)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45
