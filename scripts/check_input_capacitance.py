import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_liberty import Unreadable, load_unit_ff, only_cell, parse, pin_capacitances  # noqa: E402

limit_ff = 2.0
listed_pins = ("clk", "scan_en")


def input_pins(path):
    library = parse(path)
    load_ff = load_unit_ff(library, path)

    # a bus gives its direction to pins that name none
    groups = []
    for group in only_cell(library, path).groups:
        if group.name == "pin":
            groups.append((group, None))
        elif group.name in ("bus", "bundle"):
            groups.extend((pin, group.attribute("direction")) for pin in group.children("pin"))

    pins = {}
    for group, bus_direction in groups:
        if not group.arguments:
            raise Unreadable(f"{path}: a pin group has no name")
        name = group.arguments[0]
        direction = group.attribute("direction", bus_direction)
        if direction is None:
            raise Unreadable(f"{path}: pin {name} has no direction")
        if direction != "input":
            continue
        try:
            figures = pin_capacitances(group, load_ff)
        except Unreadable as error:
            raise Unreadable(f"{path}: input {name} {error}")
        if not figures:
            raise Unreadable(f"{path}: input {name} has no capacitance")
        pins[name] = figures
    return pins


def largest(figures):
    """The largest of a pin's capacitances, range bounds included, with its attribute."""
    return max(figures.items(), key=lambda item: item[1])


def main():
    parser = argparse.ArgumentParser(description="input pin capacitance of a block's Liberty view")
    parser.add_argument("view")
    arguments = parser.parse_args()

    try:
        pins = input_pins(arguments.view)
    except Unreadable as error:
        print(f"FAIL check_input_capacitance: {error}")
        return 2
    if not pins:
        print(f"FAIL check_input_capacitance: {arguments.view} has no input pins")
        return 1

    failures = 0
    print(f"check_input_capacitance: {arguments.view}: {len(pins)} inputs, limit {limit_ff:.1f} fF")
    for name in listed_pins:
        if name not in pins:
            print(f"FAIL check_input_capacitance: {name} is not an input of the view")
            failures += 1
            continue
        attribute, value = largest(pins[name])
        print(f"  {name} (not held to the limit): {attribute} {value:.4f} fF")
    others = sorted(name for name in pins if name not in listed_pins)
    if not others:
        print(f"FAIL check_input_capacitance: {arguments.view} has no inputs besides {' and '.join(listed_pins)}")
        return 1
    for name in others:
        attribute, value = largest(pins[name])
        if value > limit_ff:
            print(f"FAIL check_input_capacitance: {name} {attribute} {value:.4f} fF, more than {limit_ff:.1f} fF")
            failures += 1
    worst = max(others, key=lambda name: largest(pins[name])[1])
    attribute, value = largest(pins[worst])
    print(f"  {failures} of {len(others)} other inputs over the limit, the largest {worst} {attribute} {value:.4f} fF")

    if failures:
        return 1
    print(f"PASS check_input_capacitance: every input but {' and '.join(listed_pins)} at most {limit_ff:.1f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
