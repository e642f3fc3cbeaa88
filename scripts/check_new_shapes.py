#!/usr/bin/env python3
"""Holds every new wire, via and patch of a metal-only change inside a release's abstract.

A shape is new where the final DEF has it and the start DEF has not, net by net. Each new metal
shape, wires with their width and end extension and vias with their metal enclosures, must lie
inside the union of the abstract's obstructions on its layer, and no new shape may lie above the
top layer.
"""
import argparse
import gzip
import re
import sys

from check_held_wires import covered, read_nets, shapes


def fail(text):
    print(f"FAIL check_new_shapes: {text}")


def technology(path):
    widths, vias = {}, {}
    layer = via = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None:
            widths.setdefault(layer, float(words[1]))
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            current = None
        elif via is not None and words[0] == "LAYER":
            current = words[1]
        elif via is not None and words[0] == "RECT":
            vias[via].append((current, *(float(value) for value in words[1:5])))
        elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
        elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
            layer = None
    return widths, vias


def obstructions(path):
    opener = gzip.open if path.endswith(".gz") else open
    rects = {}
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
            elif inside and words[0] == "RECT":
                rects.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if not rects:
        sys.exit(f"FAIL check_new_shapes: {path} has no obstructions")
    return rects


def uncovered(box, rects):
    """area of box that the union of rects leaves open"""
    x1, y1, x2, y2 = box
    inside = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rects
              if a < x2 and c > x1 and b < y2 and d > y1]
    edges = sorted({y1, y2} | {r[1] for r in inside} | {r[3] for r in inside})
    area = 0.0
    for bottom, top in zip(edges, edges[1:]):
        position = x1
        open_length = 0.0
        for left, right in sorted((r[0], r[2]) for r in inside if r[1] <= bottom and r[3] >= top):
            if left > position:
                open_length += left - position
            position = max(position, right)
        open_length += max(0.0, x2 - position)
        area += open_length * (top - bottom)
    return area


def shape_boxes(wires, via_set, patches, widths, vias, units):
    """wires with their width and end extension, vias with their metal enclosures, and patches"""
    boxes = []
    for layer, axis, track, low, high in wires:
        if layer not in widths:
            sys.exit(f"FAIL check_new_shapes: no width for {layer}")
        half = widths[layer] * units / 2
        boxes.append((layer, track - half, low - half, track + half, high + half) if axis == "x"
                     else (layer, low - half, track - half, high + half, track + half))
    for name_of, x, y in via_set:
        if name_of not in vias:
            sys.exit(f"FAIL check_new_shapes: no definition of via {name_of}")
        for layer, a, b, c, d in vias[name_of]:
            boxes.append((layer, x + a * units, y + b * units, x + c * units, y + d * units))
    boxes.extend(patches)
    return boxes


def report_distances(options, final, new_boxes, widths, vias, units):
    """each changed net's nearest new shape to a wire of a port's net or path, on the same layer"""
    kinds = dict(line.split() for line in open(options.ports) if line.strip())
    step = 2 * units
    bins = {}
    for name, kind in kinds.items():
        if name not in final or not final[name]["routing"]:
            continue
        for layer, x1, y1, x2, y2 in shape_boxes(*shapes(final[name]["routing"]), widths, vias, units):
            for bx in range(int(x1 // step), int(x2 // step) + 1):
                for by in range(int(y1 // step), int(y2 // step) + 1):
                    bins.setdefault((layer, bx, by), []).append((name, kind, x1, y1, x2, y2))
    for name in sorted(new_boxes):
        nearest = {}
        for layer, x1, y1, x2, y2 in new_boxes[name]:
            for bx in range(int(x1 // step) - 1, int(x2 // step) + 2):
                for by in range(int(y1 // step) - 1, int(y2 // step) + 2):
                    for other, kind, a, b, c, d in bins.get((layer, bx, by), []):
                        if other == name:
                            continue
                        gap = max(0, a - x2, x1 - c, b - y2, y1 - d)
                        if kind not in nearest or gap < nearest[kind][0]:
                            nearest[kind] = (gap, other, layer)
        text = ", ".join(f"{kind} net {other} {gap / units:.3f} um on {layer}"
                         for kind, (gap, other, layer) in sorted(nearest.items()))
        print(f"check_new_shapes: {name}: nearest {text or 'port or path wire beyond 2 um'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("lef", help="the release's abstract")
    parser.add_argument("tech", help="the kit's technology LEF")
    parser.add_argument("--top", type=int, required=True)
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--ports", help="nets of the ports and their paths, with port or path, for the distance report")
    options = parser.parse_args()

    widths, vias = technology(options.tech)
    rects = obstructions(options.lef)
    start = read_nets(options.start)
    final = read_nets(options.final)
    units = options.units
    failures = 0
    counted = {}
    new_boxes = {}
    for name, net in final.items():
        if not net["routing"]:
            continue
        wires, via_set, patches = shapes(net["routing"])
        old_wires, old_vias, old_patches = shapes(start[name]["routing"]) if name in start and start[name]["routing"] else ([], set(), set())
        new_wires = [wire for wire in wires if not covered(wire, old_wires)]
        boxes = shape_boxes(new_wires, via_set - old_vias, patches - old_patches, widths, vias, units)
        if boxes:
            new_boxes[name] = boxes
        for layer, x1, y1, x2, y2 in boxes:
            match = re.fullmatch(r"M(\d+)", layer)
            if not match:
                continue
            counted[layer] = counted.get(layer, 0) + 1
            if int(match.group(1)) > options.top:
                fail(f"{name} has a new shape on {layer}, above M{options.top}")
                failures += 1
                continue
            box = (x1 / units, y1 / units, x2 / units, y2 / units)
            left = uncovered(box, rects.get(layer, []))
            if left > 1e-9:
                fail(f"{name} has a new {layer} shape at ({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f}) "
                     f"with {left * 1e6:.0f} nm2 outside the abstract's obstructions")
                failures += 1
    if options.ports:
        report_distances(options, final, new_boxes, widths, vias, units)
    print("check_new_shapes: new metal shapes " + ", ".join(f"{layer} {count}" for layer, count in sorted(counted.items())))
    if not counted:
        fail("no new shapes between the two DEFs")
        failures += 1
    if failures:
        print(f"FAIL check_new_shapes: {failures} shapes outside the abstract or above M{options.top}")
        sys.exit(1)
    print(f"PASS check_new_shapes: every new shape lies on M1 to M{options.top}, inside the abstract's obstructions")


if __name__ == "__main__":
    main()
