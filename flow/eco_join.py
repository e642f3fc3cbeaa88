#!/usr/bin/env python3
"""Joins each spliced branch that runs to an anchor to the anchor's vertex.

The router ends a branch on an access point of the anchor's pin, a few nanometres from the vertex
of the held wiring that the anchor marks. A short piece of wire on the anchor's layer, inside the
held wire's own shape, runs from that point to the vertex, so that the branch meets the wiring at a
vertex and not inside a wire.
"""
import re
import sys

from eco_prune import PATCH, SEGMENT, VIA, Element, level


def main():
    def_in, scratch_path, anchors_path, branches_path, def_out = sys.argv[1:6]
    reach = 72
    anchors = {}
    for line in open(anchors_path):
        name, layer, x, y = line.split()
        anchors[name] = (level(layer), int(x), int(y))
    branches = dict(line.rstrip("\n").split("\t") for line in open(branches_path) if line.strip())
    scratch = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", open(scratch_path).read(), flags=re.M | re.S)
    if not scratch:
        sys.exit("eco_join: the scratch route has no NETS section")
    text = open(def_in).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S)
    if not match:
        sys.exit("eco_join: no NETS section")
    entries = re.split(r"\n(?=\s*- )", match.group(1))
    index = {entry.split()[1]: position for position, entry in enumerate(entries) if entry.strip().startswith("- ")}
    for name, branch in branches.items():
        if name not in anchors:
            continue
        layer, ax, ay = anchors[name]
        entry = entries[index[name]]
        lines = entry.split("\n")
        wiring = [Element(line) for line in lines if line.strip().startswith(("NEW", "+ ROUTED"))]
        nodes = [node for element in wiring for node in element.nodes()]
        if (layer, (ax, ay)) not in nodes:
            sys.exit(f"eco_join: the anchor of {name} is no vertex of its wiring")
        # the branch's nearest point on the anchor's layer, other than the vertex
        found = re.search(r"^\s*- " + re.escape(branch) + r" .*?;\s*$", scratch.group(1), flags=re.M | re.S)
        if not found:
            sys.exit(f"eco_join: the scratch route has no branch {branch}")
        # the held shapes that the branch owned in the scratch session are special wiring, with a width
        regular = [line for line in found.group(0).split("\n")
                   if any(pattern.match(line.strip()) for pattern in (SEGMENT, VIA, PATCH))]
        branch_nodes = [node for line in regular for node in Element(line).nodes()]
        near = [point for node_layer, point in branch_nodes if node_layer == layer and point != (ax, ay)
                and abs(point[0] - ax) <= reach and abs(point[1] - ay) <= reach]
        if not near:
            print(f"eco_join: {name} meets its anchor at the vertex")
            continue
        px, py = min(near, key=lambda point: abs(point[0] - ax) + abs(point[1] - ay))
        pieces = []
        if px != ax:
            pieces.append(f"      NEW M{layer} ( {ax} {ay} ) ( {px} * )")
        if py != ay:
            pieces.append(f"      NEW M{layer} ( {px} {ay} ) ( * {py} )")
        body = entry.rstrip()
        if not body.endswith(";"):
            sys.exit(f"eco_join: {name} has no closing semicolon")
        entries[index[name]] = body[:-1].rstrip() + "\n" + "\n".join(pieces) + " ;"
        print(f"eco_join: {name} joined to its anchor over {abs(px - ax) + abs(py - ay)} nm")
    merged = text[:match.start(1)] + "\n".join(entries) + ("\n" if not entries[-1].endswith("\n") else "") + text[match.end(1):]
    open(def_out, "w").write(merged)


if __name__ == "__main__":
    main()
