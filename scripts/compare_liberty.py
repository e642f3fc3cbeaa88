import argparse
import gzip
import re
import sys

listed_change_ps = 2.0
shown_moves = 20
capacitance_resolution_ff = 5e-7
clock_tree_types = ("min_clock_tree_path", "max_clock_tree_path")
capacitance_attributes = ("capacitance", "rise_capacitance", "fall_capacitance")
capacitance_ranges = ("rise_capacitance_range", "fall_capacitance_range")


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, [default])[-1]

    def children(self, name):
        return [group for group in self.groups if group.name == name]


token_pattern = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    line = 1
    position = 0
    while position < len(text):
        match = token_pattern.match(text, position)
        if not match:
            raise Unreadable(f"{path} line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group()
        position = match.end()
        if token[0].isspace():
            line += token.count("\n")
            continue
        yield token, line


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as file:
            text = file.read()
    except (OSError, EOFError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    stream = list(tokens(text, path))
    index = 0

    def peek():
        if index >= len(stream):
            raise Unreadable(f"{path} ends inside a group")
        return stream[index][0]

    def take(expected=None):
        nonlocal index
        token = peek()
        line = stream[index][1]
        if expected is not None and token != expected:
            raise Unreadable(f"{path} line {line}: {expected!r} expected, {token!r} found")
        index += 1
        return token

    def statement(parent):
        name = take()
        following = take()
        if following == ":":
            value = take()
            take(";")
            parent.attributes.setdefault(name, []).append(unquote(value))
            return
        if following != "(":
            raise Unreadable(f"{path} line {stream[index - 1][1]}: {following!r} after {name!r}")
        arguments = []
        while peek() != ")":
            token = take()
            if token != ",":
                arguments.append(unquote(token))
        take(")")
        if peek() == ";":
            take(";")
            parent.attributes.setdefault(name, []).append(arguments)
            return
        take("{")
        group = Group(name, arguments)
        while peek() != "}":
            statement(group)
        take("}")
        parent.groups.append(group)

    root = Group("file", [])
    while index < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def unit_scale(text, units, path):
    match = re.fullmatch(r"([0-9.]+)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        raise Unreadable(f"{path}: unit {text!r} is not known")
    return float(match.group(1)) * units[match.group(2).lower()]


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{text!r} is not a number")


def numbers(text):
    return [number(value.strip()) for value in text.split(",")]


class Table:
    def __init__(self, group, templates, path):
        template_name = group.arguments[0] if group.arguments else "scalar"
        if template_name not in templates:
            raise Unreadable(f"{path}: table {group.name} names no known template {template_name}")
        template = templates[template_name]
        self.variables = template.get("variables", ())
        self.axes = []
        for axis in ("index_1", "index_2"):
            values = group.attribute(axis) or template.get(axis)
            if values:
                self.axes.append(numbers(values[0]))
        rows = group.attribute("values")
        if rows is None:
            raise Unreadable(f"{path}: table {group.name} has no values")
        rows = [numbers(row) for row in rows]
        shape = [len(axis) for axis in self.axes]
        if len(shape) == 2 and len(rows) == shape[0] and all(len(row) == shape[1] for row in rows):
            self.values = {(i, j): value for i, row in enumerate(rows) for j, value in enumerate(row)}
        elif len(shape) == 1 and len(rows) == 1 and len(rows[0]) == shape[0]:
            self.values = {(i,): value for i, value in enumerate(rows[0])}
        elif not shape and len(rows) == 1 and len(rows[0]) == 1:
            self.values = {(): rows[0][0]}
        else:
            raise Unreadable(f"{path}: table {group.name} does not match its index")

    def scale(self, factor):
        self.values = {entry: value * factor for entry, value in self.values.items()}

    def point(self, entry):
        return tuple(axis[k] for axis, k in zip(self.axes, entry))

    def at(self, point):
        """Value at a point, linear between the index points and beyond the ends, as the timer reads it."""
        corners = [((), 1.0)]
        for axis, value in zip(self.axes, point):
            if len(axis) == 1:
                steps = [(0, 1.0)]
            else:
                upper = next((k for k in range(1, len(axis)) if value <= axis[k]), len(axis) - 1)
                fraction = (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
                steps = [(upper - 1, 1.0 - fraction), (upper, fraction)]
            corners = [(entry + (k,), weight * step) for entry, weight in corners for k, step in steps]
        return sum(self.values[entry] * weight for entry, weight in corners)


def load_unit_ff(library, path):
    load = library.attribute("capacitive_load_unit")
    if not load or len(load) != 2:
        raise Unreadable(f"{path} has no capacitive_load_unit")
    return unit_scale(load[0] + load[1], {"ff": 1.0, "pf": 1e3}, path)


def pin_capacitances(group, load_ff):
    """A pin's capacitance attributes in fF, each range as its low and high bound."""
    figures = {}
    for attribute in capacitance_attributes:
        if group.attribute(attribute) is not None:
            try:
                figures[attribute] = number(group.attribute(attribute)) * load_ff
            except Unreadable as error:
                raise Unreadable(f"{attribute}: {error}")
    for attribute in capacitance_ranges:
        bounds = group.attribute(attribute)
        if bounds is None:
            continue
        if not isinstance(bounds, list) or len(bounds) != 2:
            raise Unreadable(f"{attribute}: {bounds!r} is not a low and a high bound")
        try:
            low, high = (number(bound) * load_ff for bound in bounds)
        except Unreadable as error:
            raise Unreadable(f"{attribute}: {error}")
        figures[attribute + " low"] = low
        figures[attribute + " high"] = high
    return figures


def only_cell(library, path):
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells")
    return cells[0]


def read_view(path):
    library = parse(path)
    time_ps = unit_scale(library.attribute("time_unit", ""), {"ps": 1.0, "ns": 1e3, "us": 1e6}, path)
    load_ff = load_unit_ff(library, path)

    templates = {"scalar": {}}
    for template in library.children("lu_table_template"):
        entry = {axis: template.attribute(axis) for axis in ("index_1", "index_2") if template.attribute(axis)}
        entry["variables"] = tuple(template.attribute(name) for name in ("variable_1", "variable_2")
                                   if template.attribute(name))
        templates[template.arguments[0]] = entry

    pin_groups = []
    for group in only_cell(library, path).groups:
        if group.name == "pin":
            pin_groups.append(group)
        elif group.name in ("bus", "bundle"):
            pin_groups.extend(group.children("pin"))

    pins = {}
    arcs = {}
    for group in pin_groups:
        name = group.arguments[0]
        try:
            capacitances = pin_capacitances(group, load_ff)
        except Unreadable as error:
            raise Unreadable(f"{path}: pin {name} {error}")
        pins[name] = {"direction": group.attribute("direction"), "capacitances": capacitances}

        for timing in group.children("timing"):
            # The model writer puts the early times into a second group of the same arc, marked
            # by an sdf_cond, so the condition is part of the key.
            key = (name, timing.attribute("related_pin", "-"), timing.attribute("timing_type", "combinational"),
                   timing.attribute("timing_sense", "-"), "early" if timing.attribute("sdf_cond") else "-")
            if key in arcs:
                raise Unreadable(f"{path}: arc {' '.join(key)} appears twice")
            tables = {}
            for table in timing.groups:
                tables[table.name] = Table(table, templates, path)
                tables[table.name].scale(time_ps)
            arcs[key] = tables
    if not arcs:
        raise Unreadable(f"{path} has no timing arcs")
    units = (library.attribute("time_unit"), tuple(library.attribute("capacitive_load_unit")))
    return pins, arcs, units


def point_text(point):
    return "(" + ", ".join(f"{value:g}" for value in point) + ")" if point else "scalar"


def compare_tables(release, current):
    """Changes of one table at the release's index points: the largest with its point and values, and the range."""
    if release.variables != current.variables or len(release.axes) != len(current.axes):
        return None
    same_index = release.axes == current.axes
    largest = (0.0, (), 0.0, 0.0)
    changes = []
    for entry, value in release.values.items():
        point = release.point(entry)
        other = current.values[entry] if same_index else current.at(point)
        changes.append(other - value)
        if abs(other - value) > abs(largest[0]):
            largest = (other - value, point, value, other)
    return largest, min(changes), max(changes), same_index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=10.0, metavar="PS",
                        help="largest move of a clock tree path, and with --strict of any arc")
    parser.add_argument("--strict", action="store_true",
                        help="also fail on any arc that moves by more than the tolerance and any other pin capacitance")
    parser.add_argument("corner")
    parser.add_argument("release_path", metavar="RELEASE.lib[.gz]")
    parser.add_argument("current_path", metavar="CURRENT.lib[.gz]")
    parser.add_argument("report_path", metavar="REPORT")
    options = parser.parse_args()
    corner, release_path, current_path, report_path = (options.corner, options.release_path, options.current_path,
                                                       options.report_path)
    tolerance = options.tolerance
    views = []
    for path in (release_path, current_path):
        try:
            views.append(read_view(path))
        except Unreadable as error:
            text = str(error) if path in str(error) else f"{path}: {error}"
            print(f"FAIL compare_liberty: {corner}: {text}")
            return 2
    (release_pins, release_arcs, release_units), (current_pins, current_arcs, current_units) = views

    # the index points are compared in the views' own units
    failures = []
    if current_units != release_units:
        failures.append(f"units {current_units} are not the release's {release_units}")
    moved = []
    trees = []
    strict_failures = []
    for key, release_tables in release_arcs.items():
        if key not in current_arcs:
            failures.append(f"arc {' '.join(key)} of the release is missing")
            continue
        current_tables = current_arcs[key]
        largest = None
        for table_name in sorted(set(release_tables) | set(current_tables)):
            if table_name not in release_tables or table_name not in current_tables:
                failures.append(f"arc {' '.join(key)} has table {table_name} in only one view")
                continue
            result = compare_tables(release_tables[table_name], current_tables[table_name])
            if result is None:
                failures.append(f"arc {' '.join(key)} table {table_name} has other index variables")
                continue
            (change, point, value, other), lowest, highest, same_index = result
            if largest is None or abs(change) > abs(largest[0]):
                largest = (change, table_name, point, value, other, same_index)
            if key[2] in clock_tree_types:
                trees.append((key, table_name, lowest, highest))
                if max(abs(lowest), abs(highest)) > tolerance:
                    failures.append(f"{key[0]} {key[2]} {table_name} moves by {lowest:+.2f} to {highest:+.2f} ps, "
                                    f"more than {tolerance:g} ps")
        if largest is not None and abs(largest[0]) > listed_change_ps:
            moved.append((key, largest))
        # clock tree paths have failed above, table by table
        if options.strict and largest is not None and abs(largest[0]) > tolerance and key[2] not in clock_tree_types:
            change, table_name, point, value, other, same_index = largest
            strict_failures.append(f"arc {' '.join(key)} moves by {change:+.2f} ps in {table_name} at "
                                   f"{point_text(point)}, more than {tolerance:g} ps")
    for key in current_arcs:
        if key not in release_arcs:
            failures.append(f"arc {' '.join(key)} is not in the release")
    if not trees:
        failures.append("the release has no clock tree path to compare")

    capacitance_changes = []
    for name, pin in release_pins.items():
        if name not in current_pins:
            failures.append(f"pin {name} of the release is missing")
            continue
        other = current_pins[name]
        if other["direction"] != pin["direction"]:
            failures.append(f"pin {name} is {other['direction']}, not {pin['direction']}")
        if set(other["capacitances"]) != set(pin["capacitances"]):
            failures.append(f"pin {name} states other capacitance attributes")
            continue
        largest = max(((other["capacitances"][attribute] - value, attribute, value)
                       for attribute, value in pin["capacitances"].items()), key=lambda item: abs(item[0]),
                      default=(0.0, "", 0.0))
        if abs(largest[0]) > capacitance_resolution_ff:
            capacitance_changes.append((name, largest))
            if options.strict:
                strict_failures.append(f"pin {name} {largest[1]} changes by {largest[0]:+.4f} fF from "
                                       f"{largest[2]:.4f} fF")
    for name in current_pins:
        if name not in release_pins:
            failures.append(f"pin {name} is not in the release")

    failures.extend(strict_failures)
    moved.sort(key=lambda item: -abs(item[1][0]))
    capacitance_changes.sort(key=lambda item: -abs(item[1][0]))
    write_report(report_path, corner, release_path, current_path, len(release_arcs), len(current_arcs),
                 failures, moved, trees, capacitance_changes)

    print(f"compare_liberty: {corner}: {current_path} against {release_path}")
    print(f"  {len(current_arcs)} arcs, {len(release_arcs)} in the release, {len(moved)} moved by more than "
          f"{listed_change_ps:g} ps, {len(capacitance_changes)} pins with another capacitance")
    for key, table_name, lowest, highest in trees:
        print(f"  {key[0]} {key[2]} {table_name}: {lowest:+.2f} to {highest:+.2f} ps")
    for key, (change, table_name, *_rest) in moved[:shown_moves]:
        print(f"  moved {' '.join(key)}: {change:+.2f} ps in {table_name}")
    if len(moved) > shown_moves:
        print(f"  and {len(moved) - shown_moves} more in {report_path}")
    if capacitance_changes:
        name, (change, attribute, value) = capacitance_changes[0]
        print(f"  largest capacitance change: {name} {attribute} {change:+.4f} fF of {value:.4f} fF")
    for failure in failures:
        print(f"FAIL compare_liberty: {corner}: {failure}")
    if failures:
        return 1
    if options.strict:
        print(f"PASS compare_liberty: {corner}: the same arcs and pins as the release, every arc within {tolerance:g} ps "
              f"and every pin capacitance unchanged")
    else:
        print(f"PASS compare_liberty: {corner}: the same arcs and pins as the release, clock tree paths within "
              f"{tolerance:g} ps")
    return 0


def write_report(path, corner, release_path, current_path, release_count, current_count, failures, moved, trees,
                 capacitance_changes):
    with open(path, "w") as report:
        print(f"{corner}: {current_path} against release {release_path}", file=report)
        print(f"{current_count} arcs, {release_count} in the release; changes in ps, current less release", file=report)
        print("", file=report)
        print("clock tree paths", file=report)
        print(f"{'pin':8} {'type':22} {'table':12} {'lowest':>9} {'highest':>9}", file=report)
        for key, table_name, lowest, highest in trees:
            print(f"{key[0]:8} {key[2]:22} {table_name:12} {lowest:+9.2f} {highest:+9.2f}", file=report)
        print("", file=report)
        print(f"arcs moved by more than {listed_change_ps:g} ps: {len(moved)} (at: slew and load of the largest "
              f"change, i where the current table is read between its own index points)", file=report)
        print(f"{'pin':20} {'related':8} {'type':20} {'sense':16} {'group':6} {'change':>8} {'table':16} "
              f"{'at':20} {'release':>9} {'current':>9}", file=report)
        for key, (change, table_name, point, value, other, same_index) in moved:
            at = point_text(point) + ("" if same_index else " i")
            print(f"{key[0]:20} {key[1]:8} {key[2]:20} {key[3]:16} {key[4]:6} {change:+8.2f} {table_name:16} "
                  f"{at:20} {value:9.2f} {other:9.2f}", file=report)
        print("", file=report)
        print(f"pins with another capacitance: {len(capacitance_changes)} (fF)", file=report)
        print(f"{'pin':20} {'attribute':28} {'release':>9} {'change':>9}", file=report)
        for name, (change, attribute, value) in capacitance_changes:
            print(f"{name:20} {attribute:28} {value:9.4f} {change:+9.4f}", file=report)
        print("", file=report)
        print(f"failures: {len(failures)}", file=report)
        for failure in failures:
            print(failure, file=report)


if __name__ == "__main__":
    sys.exit(main())
