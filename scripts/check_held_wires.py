#!/usr/bin/env python3
"""Holds the clock tree, the SRAM clock spine and the port nets of a patched DEF to a start DEF.

A held net must keep its start wiring exactly. One that gained sinks may also have new wiring, its
branches to them, but every wire, via and patch of the start must still be there.

With --changed, for a metal-only ECO, every other net that the file does not name is held as well, and
the scan_en tree may also gain branches. A tie net, listed or not, may only lose branches.
"""
import argparse
import re
import sys


def read_def(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"FAIL check_held_wires: cannot read {path}: {error.strerror}")


def read_nets(path, text=None):
    nets = {}
    if text is None:
        text = read_def(path)
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"FAIL check_held_wires: {path} has no NETS section")
    for entry in re.split(r"\n(?=\s*- )", match.group(1)):
        entry = entry.strip()
        if not entry.startswith("- "):
            if entry:
                sys.exit(f"FAIL check_held_wires: {path}: unread text {entry[:60]!r}")
            continue
        body = entry[2:].rstrip(";").strip()
        name = body.split()[0]
        routing_start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        header = body[:routing_start.start()] if routing_start else body
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header))
        use = re.search(r"\+ USE (\w+)", body)
        nets[name] = {
            "pins": [pin for pin in pins],
            "use": use.group(1) if use else "SIGNAL",
            "routing": body[routing_start.start():] if routing_start else "",
        }
    return nets


def shapes(routing):
    """Wires as (layer, axis, track, low, high), vias as (name, x, y), patches as (layer, rect)."""
    wires, vias, patches = [], set(), set()
    for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", routing):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0].startswith("+"):
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) >= 2:
                    last = points[-1] if points else (0, 0)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = end + 1
            elif token == "RECT":
                start = tokens.index("(", index)
                end = tokens.index(")", start)
                x1, y1, x2, y2 = (int(value) for value in tokens[start + 1:end])
                base = points[-1]
                patches.add((layer, base[0] + x1, base[1] + y1, base[0] + x2, base[1] + y2))
                index = end + 1
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
                index += 2 if token != "TAPER" else 1
            elif token.startswith("+") or token == ";":
                break
            else:
                vias.add((token, points[-1][0], points[-1][1]))
                index += 1
        for first, second in zip(points, points[1:]):
            if first[0] == second[0]:
                wires.append((layer, "x", first[0], min(first[1], second[1]), max(first[1], second[1])))
            elif first[1] == second[1]:
                wires.append((layer, "y", first[1], min(first[0], second[0]), max(first[0], second[0])))
            else:
                sys.exit(f"FAIL check_held_wires: a diagonal wire in {path[:60]!r}")
    return wires, vias, patches


def covered(wire, wires):
    layer, axis, track, low, high = wire
    spans = sorted((other[3], other[4]) for other in wires if other[:3] == (layer, axis, track))
    if low == high:
        return any(start <= low <= end for start, end in spans)
    reach = low
    for start, end in spans:
        if start <= reach:
            reach = max(reach, end)
        if reach >= high:
            return True
    return False


def read_masters(path, text):
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not match:
        sys.exit(f"FAIL check_held_wires: {path} has no COMPONENTS section")
    return dict(re.findall(r"^\s*- (\S+) (\S+)", match.group(1), flags=re.M))


def tie_nets(nets, masters):
    """Nets driven by the output of a TIELO (pin L) or TIEHI (pin H) cell."""
    outputs = {"TIELO": "L", "TIEHI": "H"}
    found = set()
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            kind = masters.get(instance, "")[:5]
            if outputs.get(kind) == pin:
                found.add(name)
    return found


def scan_enable_nets(nets, masters):
    """The scan_en port net and every net below it through buffers and inverters."""
    driven = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if pin == "Y":
                driven[instance] = name
    tree = {name for name, net in nets.items() if ("PIN", "scan_en") in net["pins"]}
    pending = list(tree)
    while pending:
        for instance, pin in nets[pending.pop()]["pins"]:
            if pin == "A" and re.match(r"(BUF|HB|INV)", masters.get(instance, "")) and instance in driven:
                output = driven[instance]
                if output not in tree:
                    tree.add(output)
                    pending.append(output)
    return tree


def same_geometry(before, after):
    wires, vias, patches = shapes(before)
    new_wires, new_vias, new_patches = shapes(after)
    moved = [wire for wire in wires if not covered(wire, new_wires)]
    added = [wire for wire in new_wires if not covered(wire, wires)]
    return len(moved) + len(vias - new_vias) + len(patches - new_patches), \
        len(added) + len(new_vias - vias) + len(new_patches - patches)


def check_default(start, final):
    failures = []
    held = [name for name, net in start.items()
            if net["use"] == "CLOCK" or any(pin[0] == "PIN" for pin in net["pins"])]
    branched = 0
    for name in held:
        if name not in final:
            failures.append(f"held net {name} is gone")
            continue
        before, after = start[name], final[name]
        if after["routing"] == before["routing"]:
            continue
        new_sinks = set(after["pins"]) - set(before["pins"])
        if not new_sinks:
            failures.append(f"held net {name} was rerouted, with no new sink")
            continue
        wires, vias, patches = shapes(before["routing"])
        new_wires, new_vias, new_patches = shapes(after["routing"])
        lost = [wire for wire in wires if not covered(wire, new_wires)]
        lost_vias = vias - new_vias
        lost_patches = patches - new_patches
        if lost or lost_vias or lost_patches:
            failures.append(f"held net {name} lost {len(lost)} wires, {len(lost_vias)} vias and {len(lost_patches)} "
                            f"patches of its start wiring beside its branches to {len(new_sinks)} new sinks")
            continue
        branched += 1
    summary = (f"check_held_wires: {len(held)} held nets (clock tree, SRAM clock spine, ports), "
               f"{branched} with branches to new sinks, {len(failures)} changed otherwise")
    return failures, summary


def check_changed(start_path, start_text, start, final_path, final_text, final, changed_path):
    try:
        with open(changed_path) as handle:
            changed = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"FAIL check_held_wires: cannot read the changed nets {changed_path}: {error.strerror}")
    start_masters = read_masters(start_path, start_text)
    final_masters = read_masters(final_path, final_text)
    ties = tie_nets(start, start_masters) | tie_nets(final, final_masters)
    always = {name for name, net in start.items()
              if net["use"] == "CLOCK" or any(pin[0] == "PIN" for pin in net["pins"])}
    growing = always | scan_enable_nets(start, start_masters)
    failures = []

    unknown = sorted(name for name in changed if name not in start and name not in final)
    for name in unknown:
        failures.append(f"changed net {name} is in neither DEF")
    for name in sorted(set(final) - set(start) - changed - ties):
        failures.append(f"net {name} is new and not on the changed list")

    # tie nets may lose branches and nothing else
    trimmed = 0
    for name in sorted(ties):
        before = start.get(name, {"pins": [], "routing": ""})
        after = final.get(name, {"pins": [], "routing": ""})
        if after == before:
            continue
        new_pins = set(after["pins"]) - set(before["pins"])
        if new_pins:
            pins = " ".join(f"{instance}/{pin}" for instance, pin in sorted(new_pins))
            failures.append(f"tie net {name} gained {len(new_pins)} pins: {pins}")
            continue
        _, added = same_geometry(before["routing"], after["routing"])
        if added:
            failures.append(f"tie net {name} has {added} new or moved shapes")
            continue
        trimmed += 1

    # the clock and port nets stay held even where listed, since the route lists a net with its branches
    held = [name for name in start if name not in ties and (name in always or name not in changed)]
    branched = 0
    rewritten = 0
    for name in held:
        if name not in final:
            failures.append(f"held net {name} is gone")
            continue
        before, after = start[name], final[name]
        if after == before:
            continue
        new_sinks = set(after["pins"]) - set(before["pins"])
        lost_sinks = set(before["pins"]) - set(after["pins"])
        if lost_sinks:
            failures.append(f"held net {name} lost {len(lost_sinks)} pins")
            continue
        if new_sinks and name not in growing:
            failures.append(f"held net {name} gained {len(new_sinks)} pins and is not on the changed list")
            continue
        moved, added = same_geometry(before["routing"], after["routing"])
        if new_sinks:
            if moved:
                failures.append(f"held net {name} lost {moved} wires, vias or patches of its start wiring "
                                f"beside its branches to {len(new_sinks)} new sinks")
                continue
            branched += 1
            continue
        if moved or added:
            failures.append(f"held net {name} was rerouted: {moved} start shapes moved or gone, {added} new")
            continue
        rewritten += 1

    summary = (f"check_held_wires: {len(held)} held nets (clock tree, SRAM clock spine, ports, and every other net off "
               f"the changed list), {branched} with branches to new sinks, {rewritten} written again in the "
               f"same shapes, {len(ties)} tie nets ({trimmed} trimmed), "
               f"{len(changed)} changed nets, {len(failures)} failures")
    return failures, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changed", help="file of the nets that the ECO may change, one a line")
    arguments = parser.parse_args()
    start_text = read_def(arguments.start)
    final_text = read_def(arguments.final)
    start = read_nets(arguments.start, start_text)
    final = read_nets(arguments.final, final_text)
    if arguments.changed is None:
        failures, summary = check_default(start, final)
    else:
        failures, summary = check_changed(arguments.start, start_text, start, arguments.final, final_text, final,
                                          arguments.changed)
    for failure in failures[:40]:
        print(f"FAIL check_held_wires: {failure}")
    print(summary)
    if failures:
        sys.exit(1)
    print("PASS check_held_wires")


if __name__ == "__main__":
    main()
