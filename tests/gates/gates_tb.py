"""The clock-gate probe bench of a part, with one probe on every clock pin of its macro set."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import part  # noqa: E402

# the pin of a kit master that enables each of its clock pins: an edge on the clock pin is due in a
# cycle whose enable is high, and in no other
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}


def fail(text):
    print(f"FAIL gates_tb: {text}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def skip_parentheses(text, index):
    """The index after the balanced parentheses that open at index."""
    depth = 0
    for position in range(index, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    return len(text)


def read_modules(files):
    """Each module's instances, as (module, instance) pairs, from the files' module bodies."""
    bodies = {}
    for path in files:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[found.group(1)] = found.group(2)
    modules = {}
    for name, body in bodies.items():
        instances = []
        for found in re.finditer(r"\b\w+\b", body):
            child = found.group(0)
            if child not in bodies or child == name:
                continue
            index = re.compile(r"\s*").match(body, found.end()).end()
            if body.startswith("#", index):
                index = re.compile(r"#\s*").match(body, index).end()
                if not body.startswith("(", index):
                    continue
                index = skip_parentheses(body, index)
            instance = re.compile(r"\s*(\w+)\s*\(").match(body, index)
            if instance:
                instances.append((child, instance.group(1)))
        modules[name] = instances
    return modules


def wrapper_paths(modules, top, wrapper_module):
    """The dotted paths below the top of every instance of the wrapper module."""
    paths = []

    def walk(module, path):
        for child, instance in modules.get(module, []):
            if child == wrapper_module:
                paths.append(path + [instance])
            else:
                walk(child, path + [instance])

    walk(top, [])
    return [".".join(path) for path in paths]


PROBE = """  sfe_gate_probe #(.PIN("{name}")) {label} (
    .clk(top.clk),
    .cycle(top.bench.cycle),
    .pin(top.dut.{path}.{pin}),
    .enable(top.dut.{path}.{enable}),
    .engine_reset(engine_reset),
    .scan_en(top.dut.scan_en)
  );
"""


def main():
    parser = argparse.ArgumentParser(description="the clock-gate probe bench of a part")
    parser.add_argument("--outline", required=True, help="the part's description")
    parser.add_argument("out", metavar="OUT.sv")
    arguments = parser.parse_args()

    description = part.load(arguments.outline)
    try:
        design = json.load(open(description["design"]))
    except (OSError, ValueError) as error:
        fail(f"cannot read the design description {description['design']}: {error}")
    modules = read_modules(design["files"])
    if design["top"] not in modules:
        fail(f"no module {design['top']} in the files of {description['design']}")

    probes = []
    for role, entry in description["macro_set"].items():
        paths = wrapper_paths(modules, design["top"], entry["wrapper"])
        by_instance = {}
        for path in paths:
            by_instance.setdefault(path.split(".")[-1], []).append(path)
        problems = [f"{entry['wrapper']} {instance} at {', '.join(found)}, which the macro set's {role} role "
                    f"does not name" for instance, found in by_instance.items() if instance not in entry["wrappers"]]
        problems += [f"expected one {entry['wrapper']} as {wrapper}, found {len(by_instance.get(wrapper, []))}"
                     for wrapper in entry["wrappers"] if len(by_instance.get(wrapper, [])) != 1]
        if problems:
            fail(f"{description['part']}: " + "; ".join(problems))
        for pin in entry["clock_pins"]:
            if pin not in ENABLES:
                fail(f"clock pin {pin} of {entry['master']} has no enable in the bench's table")
        for wrapper, instance in part.macro_instances(description, role):
            for pin in entry["clock_pins"]:
                path = f"{by_instance[wrapper][0]}.{instance}"
                probes.append({"name": f"{wrapper}.{instance}.{pin}", "label": f"{wrapper}_{instance}_{pin}",
                               "path": path, "pin": pin, "enable": ENABLES[pin]})

    text = [f"// Written by tests/gates/gates_tb.py from {arguments.outline}: one probe on each of the\n"
            f"// {len(probes)} SRAM clock pins of the part's macro set.\n",
            "`timescale 1ns/1ps\n\nmodule sfe_gates_tb;\n\n  ningaui_sfe_tb top ();\n\n  logic engine_reset;\n\n"
            "  assign engine_reset = !top.rst_n || top.dut.engine_rst;\n\n"]
    text += [PROBE.format(**probe) + "\n" for probe in probes]
    total = "\n               + ".join(" + ".join(f"{probe['label']}.mismatches" for probe in probes[start:start + 3])
                                       for start in range(0, len(probes), 3))
    text.append(f"  int mismatches;\n\n  final begin\n    mismatches = {total};\n"
                '    $display("SRAM clock pins: %0d mismatches", mismatches);\n'
                '    if (mismatches != 0) $display("BENCH FAIL");\n  end\n\nendmodule\n')
    with open(arguments.out, "w") as out:
        out.write("".join(text))
    print(f"gates_tb: {len(probes)} probes for {description['part']} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
