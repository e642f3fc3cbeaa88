#!/usr/bin/env python3
"""Lists where an abstract's obstructions leave a routing layer open, inside a window.

The metal-only route blocks these openings, so that every new shape lies inside the obstructions
of the abstract that the top was routed against.
"""
import argparse
import gzip
import re
import sys


def obstructions(path, layers):
    opener = gzip.open if path.endswith(".gz") else open
    rects = {layer: [] for layer in layers}
    inside = False
    layer = None
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                inside = True
            elif inside and words[0] == "END":
                inside = False
            elif inside and words[0] == "LAYER":
                layer = words[1]
            elif inside and words[0] == "RECT" and layer in rects:
                rects[layer].append(tuple(float(value) for value in words[1:5]))
    if not any(rects.values()):
        sys.exit(f"eco_openings: {path} has no obstructions on {', '.join(layers)}")
    return rects


def openings(rects, window):
    """the window less the union of rects, as rectangles, slab by slab"""
    x1, y1, x2, y2 = window
    inside = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rects
              if a < x2 and c > x1 and b < y2 and d > y1]
    edges = sorted({y1, y2} | {r[1] for r in inside} | {r[3] for r in inside})
    result = []
    previous = None
    for bottom, top in zip(edges, edges[1:]):
        covered = sorted((r[0], r[2]) for r in inside if r[1] <= bottom and r[3] >= top)
        gaps = []
        position = x1
        for left, right in covered:
            if left > position:
                gaps.append((position, left))
            position = max(position, right)
        if position < x2:
            gaps.append((position, x2))
        # slabs with the same gaps are merged upwards
        if previous and previous[0] == gaps and previous[2] == bottom:
            previous[2] = top
            continue
        if previous:
            result.extend((left, previous[1], right, previous[2]) for left, right in previous[0])
        previous = [gaps, bottom, top]
    if previous:
        result.extend((left, previous[1], right, previous[2]) for left, right in previous[0])
    return [r for r in result if r[2] > r[0] and r[3] > r[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("pins", help="pin shapes of the changed nets; the window holds the new pins and a margin")
    parser.add_argument("out")
    parser.add_argument("--margin", type=float, default=15.0, help="um")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--layers", default="M1,M2,M3")
    options = parser.parse_args()
    boxes = [[int(value) for value in line.split("\t")[5:9]] for line in open(options.pins)
             if line.split("\t")[3] == "gained"]
    if not boxes:
        sys.exit(f"eco_openings: {options.pins} has no new pins")
    window = (min(box[0] for box in boxes) / options.units - options.margin,
              min(box[1] for box in boxes) / options.units - options.margin,
              max(box[2] for box in boxes) / options.units + options.margin,
              max(box[3] for box in boxes) / options.units + options.margin)
    print("eco_openings: window %.1f %.1f %.1f %.1f um" % window)
    layers = options.layers.split(",")
    rects = obstructions(options.lef, layers)
    with open(options.out, "w") as handle:
        for layer in layers:
            found = openings(rects[layer], window)
            area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in found)
            print(f"eco_openings: {layer} {len(rects[layer])} obstructions, {len(found)} openings of {area:.1f} um2 in the window")
            for r in found:
                handle.write(f"{layer}\t" + "\t".join(f"{value:.4f}" for value in r) + "\n")


if __name__ == "__main__":
    main()
