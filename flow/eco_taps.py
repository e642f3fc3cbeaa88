#!/usr/bin/env python3
"""Find nets of a gate netlist that carry given functions of its registers.

Every register output and input port gets random words, the netlist's gates are evaluated with
their Liberty functions, and each net's value is compared with each target's, in either polarity.
A match rests on 4,096 random states; the change's sign-off equivalence proves what it uses.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "module", "endmodule", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))}
        cells.append((re.sub(r"_ASAP7_75t_\w+$", "", match.group(1)), match.group(2).lstrip("\\").strip(), pins))
    return cells


class Netlist:
    def __init__(self, netlist, libraries):
        self.functions = liberty_functions(libraries)
        self.cells = read_netlist(netlist)
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for index, (cell, name, pins) in enumerate(self.cells):
            outputs = self.functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("QN", "Q", "GCLK", "H", "L"):
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
            if cell.startswith("SDFH") or cell.startswith("DFFH"):
                register = re.sub(r"\$.*$", "", name)
                self.registers[register] = pins.get("QN")

    def simulate(self, seed, forced=None):
        generator = random.Random(seed)
        values = {"1'b0": 0, "1'b1": MASK}
        forced = forced or {}

        def value(net):
            if net in values:
                return values[net]
            if net in forced:
                values[net] = forced[net]
                return values[net]
            stack = [net]
            pending = set()
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                cell, name, pins = self.cells[source[0]] if source else (None, None, None)
                function = self.functions.get(cell, {}).get(source[1]) if source else None
                if cell and cell.startswith("TIEHI"):
                    values[current] = MASK
                elif cell and cell.startswith("TIELO"):
                    values[current] = 0
                elif function is None:
                    values[current] = generator.getrandbits(WIDTH)
                else:
                    inputs = {pin: net for pin, net in pins.items() if pin not in self.functions[cell]}
                    missing = [net for net in inputs.values() if net not in values]
                    if missing:
                        if any(net in pending for net in missing):
                            sys.exit("eco_taps: a combinational loop through %s" % current)
                        pending.add(current)
                        stack.extend(missing)
                        continue
                    result = eval(function, {}, {pin: values[net] for pin, net in inputs.items()})
                    values[current] = result & MASK
                pending.discard(current)
                stack.pop()
            return values[net]

        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("targets", help="Python file defining targets(register) -> {name: value}")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scope", default="", help="report only nets driven by cells under this prefix")
    options = parser.parse_args()

    netlist = Netlist(options.netlist, options.lib)
    value = netlist.simulate(1)

    def register(name):
        net = netlist.registers.get(name)
        if net is None:
            sys.exit("eco_taps: no register %s" % name)
        return ~value(net) & MASK

    namespace = {"MASK": MASK}
    exec(open(options.targets).read(), namespace)
    targets = namespace["targets"](register, value)

    signatures = defaultdict(list)
    for net, (index, pin) in netlist.driver.items():
        cell, name, _ = netlist.cells[index]
        if not name.startswith(options.scope) or cell.startswith(("ICG", "TIE")):
            continue
        signatures[value(net)].append((net, cell, name))

    for target, signature in targets.items():
        found = [("+",) + hit for hit in signatures.get(signature, [])]
        found += [("-",) + hit for hit in signatures.get(~signature & MASK, [])]
        if signature in (0, MASK):
            found = []
        for polarity, net, cell, name in found:
            print("%s %s %s %s %s fanout %d" % (target, polarity, net, cell, name, len(netlist.loads[net])))
        if not found:
            print("%s none" % target)


if __name__ == "__main__":
    main()
