#!/usr/bin/env python3
"""Takes off a net's wiring to the pins that it lost, and lists the wire ends left open.

Wire pieces that end on a lost pin, or on nothing, are taken off one by one until every open end
lies on a pin that the net keeps. Wiring above the top layer is never taken off: where it is left
with an open end, that end is an anchor, which a branch of the net must reach.
"""
import argparse
import re
import sys
from collections import defaultdict

SEGMENT = re.compile(r"^(NEW|\+ ROUTED)\s+(\S+)(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)\s*;?$")
VIA = re.compile(r"^(NEW|\+ ROUTED)\s+(\S+)(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;?$")
PATCH = re.compile(r"^(NEW|\+ ROUTED)\s+(\S+)(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*;?$")


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        sys.exit(f"eco_prune: unknown layer {layer}")
    return int(match.group(1))


def via_levels(name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if not match:
        sys.exit(f"eco_prune: unknown via {name}")
    return int(match.group(1)), int(match.group(2))


class Element:
    def __init__(self, line):
        self.line = line
        text = line.strip()
        self.kind = None
        match = SEGMENT.match(text)
        if match:
            self.kind = "wire"
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            self.layers = [level(match.group(2))]
            self.points = [(x1, y1), (x2, y2)]
            return
        match = PATCH.match(text)
        if match:
            self.kind = "patch"
            self.layers = [level(match.group(2))]
            self.points = [(int(match.group(3)), int(match.group(4)))]
            return
        match = VIA.match(text)
        if match:
            self.kind = "via"
            self.layers = list(via_levels(match.group(5)))
            self.points = [(int(match.group(3)), int(match.group(4)))]
            return
        sys.exit(f"eco_prune: unread wiring {text!r}")

    def nodes(self):
        if self.kind == "via":
            return [(layer, self.points[0]) for layer in self.layers]
        return [(self.layers[0], point) for point in self.points]

    def covers(self, layer, point):
        """a point inside this wire piece, not at its ends"""
        if self.kind != "wire" or layer != self.layers[0]:
            return False
        (x1, y1), (x2, y2) = self.points
        x, y = point
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x, y) not in self.points


def read_pins(path):
    pins = defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9:
            sys.exit(f"eco_prune: unread pin line {line!r}")
        net, cell, pin, state, layer = fields[:5]
        if not re.fullmatch(r"M\d+", layer):
            continue
        pins[net].append((cell, pin, state, level(layer), tuple(int(value) for value in fields[5:])))
    return pins


def on_pin(node, shapes):
    layer, (x, y) = node
    return [shape for shape in shapes if shape[3] == layer and shape[4][0] <= x <= shape[4][2] and shape[4][1] <= y <= shape[4][3]]


def prune(name, lines, shapes, top):
    elements = [Element(line) for line in lines]
    kept_shapes = [shape for shape in shapes if shape[2] == "kept"]
    alive = set(range(len(elements)))

    # a patch only widens what lies under it, so it joins nothing and counts for no end
    def degree(node):
        count = 0
        for index in alive:
            element = elements[index]
            if element.kind != "patch" and (node in element.nodes() or element.covers(*node)):
                count += 1
        return count

    def frozen(element):
        return max(element.layers) > top

    removed = []
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            element = elements[index]
            if frozen(element):
                continue
            if element.kind == "patch":
                node = element.nodes()[0]
                if not degree(node) and not on_pin(node, kept_shapes):
                    alive.discard(index)
                    removed.append(element.line)
                    changed = True
                continue
            for node in element.nodes():
                if degree(node) == 1 and not on_pin(node, kept_shapes):
                    alive.discard(index)
                    removed.append(element.line)
                    changed = True
                    break

    # open ends left on wiring above the top layer, and on pins that the net lost
    anchors = []
    for index in alive:
        element = elements[index]
        if element.kind == "patch":
            continue
        for node in element.nodes():
            if degree(node) == 1 and not on_pin(node, kept_shapes):
                lost = on_pin(node, [shape for shape in shapes if shape[2] == "lost"])
                if lost:
                    sys.exit(f"eco_prune: {name} keeps wiring on its lost pin {lost[0][0]}/{lost[0][1]}")
                anchors.append(node)
    return [elements[index].line for index in sorted(alive)], removed, anchors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("pins")
    parser.add_argument("nets", help="nets to prune, one a line")
    parser.add_argument("def_out")
    parser.add_argument("anchors")
    parser.add_argument("--top", type=int, required=True, help="the route's top metal level")
    options = parser.parse_args()

    pins = read_pins(options.pins)
    targets = [line.strip() for line in open(options.nets) if line.strip()]
    text = open(options.def_in).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S)
    if not match:
        sys.exit("eco_prune: no NETS section")
    body = match.group(1)
    entries = re.split(r"\n(?=\s*- )", body)
    index = {entry.split()[1]: position for position, entry in enumerate(entries) if entry.strip().startswith("- ")}

    anchor_file = open(options.anchors, "w")
    open_ends = set()
    for name in targets:
        if name not in index:
            sys.exit(f"eco_prune: no net {name}")
        entry = entries[index[name]]
        lines = entry.split("\n")
        start = next((number for number, line in enumerate(lines) if line.strip().startswith("+ ROUTED")), None)
        if start is None:
            print(f"eco_prune: {name} has no wiring")
            continue
        end = len(lines)
        for number in range(start, len(lines)):
            stripped = lines[number].strip()
            if not (stripped.startswith("NEW") or stripped.startswith("+ ROUTED")):
                end = number
                break
        wiring = lines[start:end]
        kept, removed, anchors = prune(name, wiring, pins.get(name, []), options.top)
        if not kept:
            new_lines = lines[:start] + lines[end:]
        else:
            first = kept[0].strip()
            kept[0] = "      + ROUTED" + first[len("NEW"):] if first.startswith("NEW") else "      " + first
            kept = [line.rstrip().rstrip(";").rstrip() for line in kept]
            new_lines = lines[:start] + kept + lines[end:]
        entry = "\n".join(new_lines).rstrip()
        if not entry.endswith(";"):
            entry += " ;"
        entries[index[name]] = entry
        for layer, (x, y) in anchors:
            open_ends.add(name)
            anchor_file.write(f"{name}\tM{layer}\t{x}\t{y}\n")
        print(f"eco_prune: {name} lost {len(removed)} of {len(wiring)} wiring pieces, {len(anchors)} open ends left")
    anchor_file.close()

    merged = text[:match.start(1)] + "\n".join(entries) + "\n" + text[match.end(1):]
    open(options.def_out, "w").write(merged)


if __name__ == "__main__":
    main()
