#!/usr/bin/env python3
"""Splits a sign-off power report by SRAM, register group, clock tree and logic.

Reads one sign-off output folder: power/instances.tsv (power of each instance at the power corner),
activity/activity.tcl (the workload's toggle rate and duty of each pin) and layout/final.v (the final
netlist), and the stated SRAM power from the limits file. Writes the tables as reStructuredText.

A register group is one register of the RTL (its bits together), named unit.register. The enable of a
group is read from the hold term of the AND-OR gate in front of each bit's D pin, the term that takes the
bit's own output back: the enable is high when that term's other input is low. A bit whose D gate is not
of that shape, or is a clock gate's register, has no enable in the table ("-"). Bits behind a clock gate
are counted with their gate.

The SRAMs are the macros of the part's description (outline/PART.json), which must name every macro of
the netlist and as many of each as the netlist holds.

usage: power_split.py SIGNOFF_OUT LIMITS_TOML PART_JSON [--groups N] [--label TEXT]
"""

import argparse
import collections
import math
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import part as part_description

FLOP = re.compile(r"^(SDF|DFF)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    sys.exit(f"power_split: {message}")


def read_power(path):
    power = {}
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            found = pattern.match(line.rstrip("\n"))
            if found:
                name = found.group(1).replace("\\", "")
                activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_netlist(path):
    """Cells as {instance: (master, {pin: net})}, with escaped names unescaped."""
    text = open(path).read()
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((\s*\..*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
    for found in statement.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{path}: no cells")
    return cells


def group_name(instance):
    """unit.register of a flip-flop instance: indices and the register-kind suffix taken off."""
    name = instance.split("$")[0]
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"g_\w+\.", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("limits")
    parser.add_argument("part")
    parser.add_argument("--groups", type=int, default=25)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    power = read_power(f"{args.out}/power/instances.tsv")
    activity = read_activity(f"{args.out}/activity/activity.tcl")
    cells = read_netlist(f"{args.out}/layout/final.v")
    stated = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    report = __import__("json").load(open(f"{args.out}/report.json"))
    figures = report["figures"]

    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power row, such as {missing[0]}")

    # the SRAMs: the description's macros, read ports by role
    description = part_description.load(args.part)
    macro_set = description["macro_set"]
    ports_of = {macro_set["bank"]["master"]: [("ce_in", "read or write")],
                macro_set["line"]["master"]: [("ren_in", "read"), ("wen_in", "write")]}
    expected = collections.Counter()
    for role in macro_set:
        expected[macro_set[role]["master"]] += len(part_description.macro_instances(description, role))
    found = collections.Counter(master for master, _ in cells.values() if master in expected)
    foreign = sorted(f"{name} ({master})" for name, (master, _) in cells.items()
                     if not STANDARD_CELL.search(master) and master not in expected)
    if foreign:
        fail(f"{len(foreign)} macros are not in the macro set of {args.part}, such as {foreign[0]}")
    for master, count in expected.items():
        if found[master] != count:
            fail(f"{found[master]} {master} in the netlist, the macro set of {args.part} has {count}")
    missing = [master for master in expected if master not in stated]
    if missing:
        fail(f"{args.limits} states no power for {', '.join(missing)}")

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master in expected and pin.startswith(("rd_out", "rdata_out")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def mw(name):
        return power[name][4] * 1e3

    # clock network: from the clock port through buffers, inverters and clock gates
    clock_cells = set()
    gate_of = {}
    macro_pins = []
    frontier = [("clk", None)]
    while frontier:
        net, gate = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith("ICG") and pin == "CLK":
                clock_cells.add(name)
                frontier.append((pins["GCLK"], name))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master) and pin == "A" and name not in clock_cells:
                clock_cells.add(name)
                gate_of[name] = gate
                frontier.append((pins["Y"], gate))
            elif FLOP.match(master) and pin == "CLK":
                gate_of[name] = gate
            elif master in expected:
                gate_of[name] = gate
                macro_pins.append((name, pin, gate))

    # enables of the registers, from the hold term of the AND-OR gate at each D pin
    def through_buffers(net, hops=3):
        for _ in range(hops):
            driver = drivers.get(net)
            if not driver or not re.match(r"^(BUF|HB)", cells[driver[0]][0]):
                break
            net = cells[driver[0]][1]["A"]
        return net

    def enable_duty(name):
        master, pins = cells[name]
        own = pins.get("QN") or pins.get("Q")
        fed_back = {own}
        for load, pin in loads.get(own, []):
            if re.match(r"^(INV|BUF)", cells[load][0]):
                fed_back.add(cells[load][1]["Y"])
        net = through_buffers(pins["D"])
        driver = drivers.get(net)
        if not driver:
            return None
        gate, _ = driver
        gate_master, gate_pins = cells[gate]
        if not gate_master.startswith("AO") or gate_master.startswith("AOI"):
            return None
        terms = collections.defaultdict(list)
        for pin, pin_net in gate_pins.items():
            if pin != "Y":
                terms[pin[0]].append((pin, pin_net))
        for term in terms.values():
            nets = {pin_net for _, pin_net in term}
            if nets & fed_back:
                others = [(pin, pin_net) for pin, pin_net in term if pin_net not in fed_back]
                if len({pin_net for _, pin_net in others}) != 1:
                    return None
                key = f"{gate}.{others[0][0]}"
                if key not in activity:
                    return None
                return 1.0 - activity[key][1], others[0][1]
        return None

    groups = collections.defaultdict(lambda: {"bits": 0, "mw": 0.0, "enabled": 0, "duty": 0.0, "nets": set(),
                                              "gated": set(), "kinds": collections.Counter()})
    sequential = 0.0
    for name, (master, pins) in cells.items():
        if not FLOP.match(master):
            continue
        group = groups[group_name(name)]
        group["bits"] += 1
        group["mw"] += mw(name)
        sequential += mw(name)
        kind = name.split("$", 1)[1] if "$" in name else "?"
        group["kinds"][kind] += 1
        if gate_of.get(name):
            group["gated"].add(gate_of[name])
        found = enable_duty(name) if "E_" in kind else None
        if found:
            group["enabled"] += 1
            group["duty"] += found[0]
            group["nets"].add(found[1])

    out = []
    write = out.append
    label = f" ({args.label})" if args.label else ""
    write(f"Power by part{label}")
    write("")
    rams = sorted((name for name, (master, _) in cells.items() if master in expected))
    ram_instances = sum(mw(name) for name in rams)
    ram_stated = sum(stated[cells[name][0]] for name in rams)
    clock = sum(mw(name) for name in clock_cells)
    logic = sum(mw(name) for name, (master, _) in cells.items()
                if not FLOP.match(master) and name not in clock_cells and master not in expected)
    leakage = sum(row[3] for row in power.values()) * 1e3
    table = [
        ("power_mw (sign-off figure)", figures["power_mw"]),
        (f"{len(rams)} SRAMs, total (macro_power_mw)", figures["macro_power_mw"]),
        ("SRAMs: as stated in the requirements", ram_stated),
        ("SRAMs: from the views' pin energy, mostly clock pins (estimate)", ram_instances),
        ("sequential (sequential_power_mw)", figures["sequential_power_mw"]),
        ("clock tree (clock_power_mw)", figures["clock_power_mw"]),
        ("sequential + clock tree", figures["sequential_power_mw"] + figures["clock_power_mw"]),
        ("combinational (combinational_power_mw)", figures["combinational_power_mw"]),
        ("leakage, all cells (leakage_power_mw)", figures["leakage_power_mw"]),
        ("flip-flops, summed from instances", sequential),
        ("clock network cells, summed from instances", clock),
        ("other cells, summed from instances", logic),
    ]
    write(".. list-table::\n   :header-rows: 1\n\n   * - part\n     - mW")
    for part, value in table:
        write(f"   * - {part}\n     - {value:.2f}")
    write("")

    write(f"SRAMs{label}")
    write("")
    write(".. list-table::\n   :header-rows: 1\n\n   * - instance\n     - stated mW\n     - view mW"
          "\n     - port\n     - enable high")
    for name in rams:
        master, pins = cells[name]
        for index, (pin, what) in enumerate(ports_of[master]):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            first = index == 0
            write(f"   * - {name if first else ''}\n     - {stated[master] if first else ''}"
                  f"\n     - {f'{mw(name):.2f}' if first else ''}\n     - {pin} ({what})"
                  f"\n     - {100 * activity[key][1]:.1f}%")
    write("")

    write(f"Clock gates{label}")
    write("")
    gates = sorted(name for name, (master, _) in cells.items() if master.startswith("ICG"))
    behind = collections.Counter(gate for name, gate in gate_of.items()
                                 if gate and (FLOP.match(cells[name][0]) or cells[name][0] in expected))
    def gate_row(names, title):
        duty = [activity[f"{name}.ENA"][1] for name in names if f"{name}.ENA" in activity]
        if len(duty) != len(names):
            fail(f"no enable activity for a gate of {title}")
        flops = sum(behind[name] for name in names)
        return (f"   * - {title}\n     - {len(names)}\n     - {flops}\n     - {100 * sum(duty) / len(duty):.1f}%"
                f"\n     - {sum(mw(name) for name in names):.3f}")
    write(".. list-table::\n   :header-rows: 1\n\n   * - gates\n     - count\n     - sinks behind them"
          "\n     - enable high (mean)\n     - gate mW")
    sram_gates = sorted({gate for _, _, gate in macro_pins if gate})
    for gate in sram_gates:
        behind[gate] = sum(1 for _, _, other in macro_pins if other == gate)
    kinds = [("SRAM clock pins", sram_gates)]
    kinds += [(name, [name]) for name in gates if name.startswith("u_lane_clock_gate")]
    others = [name for name in gates if name not in sram_gates and not name.startswith("u_lane_clock_gate")]
    by_unit = collections.defaultdict(list)
    for name in others:
        by_unit[name.split(".")[0]].append(name)
    kinds += [(f"registers in {unit}", names) for unit, names in sorted(by_unit.items())]
    for title, names in kinds:
        if names:
            write(gate_row(names, title))
    write("")

    write(f"Register groups, largest first{label}")
    write("")
    units = collections.defaultdict(lambda: [0, 0.0])
    for name, group in groups.items():
        unit = name.split(".")[0] if "." in name else "top"
        units[unit][0] += group["bits"]
        units[unit][1] += group["mw"]
    write(".. list-table::\n   :header-rows: 1\n\n   * - unit\n     - bits\n     - flip-flop mW")
    for unit, (bits, value) in sorted(units.items(), key=lambda item: -item[1][1]):
        write(f"   * - {unit}\n     - {bits}\n     - {value:.3f}")
    write("")
    write(".. list-table::\n   :header-rows: 1\n\n   * - register\n     - bits\n     - flip-flop mW"
          "\n     - bits with an enable\n     - enable high\n     - enable nets\n     - gates ahead")
    ranked = sorted(groups.items(), key=lambda item: -item[1]["mw"])
    for name, group in ranked[:args.groups]:
        duty = f"{100 * group['duty'] / group['enabled']:.1f}%" if group["enabled"] else "-"
        gated = str(len(group["gated"])) if group["gated"] else "-"
        write(f"   * - {name}\n     - {group['bits']}\n     - {group['mw']:.3f}\n     - {group['enabled']}"
              f"\n     - {duty}\n     - {len(group['nets'])}\n     - {gated}")
    rest = ranked[args.groups:]
    write(f"   * - {len(rest)} smaller groups\n     - {sum(g['bits'] for _, g in rest)}"
          f"\n     - {sum(g['mw'] for _, g in rest):.3f}\n     - {sum(g['enabled'] for _, g in rest)}"
          "\n     - -\n     - -\n     - -")
    write("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
