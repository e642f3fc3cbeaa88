import json
import sys

import klayout.db as db

# the DEF's die area, written by the GDS merge as the block's rectangular outline
outline_layer = (235, 0)

if len(sys.argv) != 3:
    print("usage: check_gds_notch.py LAYOUT.gds OUTLINE.json", file=sys.stderr)
    sys.exit(2)
path, outline_path = sys.argv[1:]
try:
    with open(outline_path) as file:
        outline = json.load(file)
    width = float(outline["width"])
    height = float(outline["height"])
    notch_description = outline["notch"]
    if notch_description is not None:
        shares = [float(notch_description[key]) for key in ("width_share", "height_share", "share_tolerance")]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL check_gds_notch: cannot read the outline description {outline_path}: {error!r}")
    sys.exit(2)

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"FAIL check_gds_notch: cannot read {path}: {error}")
    sys.exit(2)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL check_gds_notch: {path} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]

# smallest notch within the targets; a part without a notch must keep every layer within its box
box = top.dbbox()
described = db.DBox(0, 0, width, height)
if notch_description is None:
    print(f"check_gds_notch: {path}: cell {top.name}, box {box.width():.3f} by {box.height():.3f} um, no notch")
else:
    width_share, height_share, share_tolerance = shares
    notch = db.DBox(box.left + (1 - width_share + share_tolerance) * box.width(),
                    box.bottom + (1 - height_share + share_tolerance) * box.height(), box.right, box.top)
    notch_box = notch.to_itype(layout.dbu)
    notch_region = db.Region(notch_box)
    print(f"check_gds_notch: {path}: cell {top.name}, box {box.width():.3f} by {box.height():.3f} um, "
          f"notch from ({notch.left:.3f}, {notch.bottom:.3f}) at least")


def drawn_layers():
    """every layer of the layout but the outline's, as its index and its layer info"""
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) != outline_layer:
            yield index, info


failures = 0
if box.to_itype(layout.dbu) != described.to_itype(layout.dbu):
    failures += 1
    print(f"FAIL check_gds_notch: the cell's box {box} is not the description's {described}")

if notch_description is None:
    inner = described.to_itype(layout.dbu)
    layers = 0
    for index, info in drawn_layers():
        layers += 1
        extent = top.bbox(index)
        outside = [text.position() for text in db.Texts(top.begin_shapes_rec(index)).each()
                   if not inner.contains(text.position())]
        if (extent.empty() or inner.contains(extent.p1) and inner.contains(extent.p2)) and not outside:
            continue
        failures += 1
        print(f"FAIL check_gds_notch: layer {info.layer}/{info.datatype} reaches outside the box, to "
              f"{extent.to_dtype(layout.dbu)}, with {len(outside)} labels outside")
    if failures:
        sys.exit(1)
    print(f"PASS check_gds_notch: none of {layers} layers has a shape outside the box")
    sys.exit(0)

layers = 0
for index, info in drawn_layers():
    layers += 1
    shapes = top.begin_shapes_rec_overlapping(index, notch)
    inside = db.Region(shapes) & notch_region
    labels = [text for text in db.Texts(top.begin_shapes_rec_overlapping(index, notch)).each()
              if notch_box.contains(text.position())]
    if inside.is_empty() and not labels:
        continue
    failures += 1
    where = inside.bbox().to_dtype(layout.dbu) if not inside.is_empty() else labels[0].position().to_dtype(layout.dbu)
    print(f"FAIL check_gds_notch: layer {info.layer}/{info.datatype} reaches into the notch with {inside.count()} "
          f"merged shapes and {len(labels)} labels, within {where}")

if failures:
    sys.exit(1)
print(f"PASS check_gds_notch: none of {layers} layers has a shape in the notch")
