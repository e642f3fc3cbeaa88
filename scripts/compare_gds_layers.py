#!/usr/bin/env python3
"""Lists the GDS layers on which two releases' layouts differ: the masks that a change renews.

Both layouts are flattened, and on each layer the XOR of the two is measured. A layer that differs
but is not named with --allowed fails the check.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allowed", default="", help="layer/datatype pairs that may change, comma separated")
    parser.add_argument("--names", default="", help="layer/datatype=name pairs for the report, comma separated")
    options = parser.parse_args()
    names = dict(item.split("=") for item in options.names.split(",") if item)
    allowed = set(item for item in options.allowed.split(",") if item)

    layouts = []
    for path in (options.before, options.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"FAIL compare_gds_layers: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = []
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        key = f"{layer}/{datatype}"
        area = difference.area() * layouts[0].dbu ** 2
        changed.append(key)
        label = names.get(key, key)
        print(f"compare_gds_layers: {label} ({key}) differs over {area:.4f} um2 in {difference.count()} pieces")
    if not changed:
        print("compare_gds_layers: the layouts are the same on every layer")
    wrong = [key for key in changed if key not in allowed]
    if wrong:
        print(f"FAIL compare_gds_layers: {', '.join(names.get(key, key) for key in wrong)} changed")
        sys.exit(1)
    print(f"PASS compare_gds_layers: {len(changed)} layers changed, "
          f"{', '.join(names.get(key, key) for key in changed) or 'none'}, all of them allowed")


if __name__ == "__main__":
    main()
