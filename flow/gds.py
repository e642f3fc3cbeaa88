import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(__file__))
import part  # noqa: E402

platform = os.environ["PLATFORM_DIR"]
out = os.environ["FLOW_OUT"]

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [f"{platform}/lef/{macro}.lef" for macro in part.masters(part.load(os.environ["OUTLINE"]))]
lefdef.read_lef_with_def = False

# The kit's settings draw the notch's placement blockage as a shape on an unmapped layer (31/0), which
# would land over the top's cells in the notch. A blockage is no mask shape, so it is left out.
lefdef.produce_placement_blockages = False

layout = db.Layout()
layout.read(f"{out}/fill.def", options)

# the cells' own layout replaces their LEF abstracts; the SRAMs have none and keep theirs
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds", merge)

# the kit's files hold every cell of the library; only the design's tree is written
design = os.environ["DESIGN"]
top = layout.cell(design)
if top is None:
    raise SystemExit(f"gds: no cell {design} in {out}/fill.def")
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(f"{out}/{design}.gds", save)
print(f"gds: wrote {out}/{design}.gds")
