"""The part's description (outline/PART.json) for the Python scripts: its macro set, which names each
kit master, its model, the wrapper instances and the macro instances inside them."""

import json
import re


def load(path):
    with open(path) as file:
        part = json.load(file)
    for key in ("part", "design", "vt", "macro_set"):
        if key not in part:
            raise SystemExit(f"{path}: the part's description has no '{key}'")
    for role, entry in part["macro_set"].items():
        for key in ("wrapper", "wrappers", "master", "model", "instances", "size", "clock_pins"):
            if key not in entry:
                raise SystemExit(f"{path}: macro set '{role}' has no '{key}'")
    return part


def masters(part):
    """The kit masters, banks first."""
    return [entry["master"] for entry in part["macro_set"].values()]


def macro_size(part, master):
    """A master's width and height in um."""
    for entry in part["macro_set"].values():
        if entry["master"] == master:
            return tuple(float(value) for value in entry["size"])
    raise KeyError(f"{master} is not in the part's macro set")


def macro_instances(part, role):
    """The macro instances of a role as (wrapper, instance) pairs, in the description's order."""
    entry = part["macro_set"][role]
    return [(wrapper, inst) for wrapper in entry["wrappers"] for inst in entry["instances"]]


def clock_pin_count(part):
    """Wrappers times macros times clock pins over the set."""
    return sum(len(entry["wrappers"]) * len(entry["instances"]) * len(entry["clock_pins"])
               for entry in part["macro_set"].values())


def layout_macros(part, cells):
    """The macros of a layout, from its (instance, master) pairs: each macro that the set names must be
    there once as its master, at its wrapper and instance however the hierarchy is spelled, and no
    other cell may be of a set master. Returns the macros and the problems found."""
    named = {}
    for role, entry in part["macro_set"].items():
        for wrapper, inst in macro_instances(part, role):
            named[(wrapper, inst)] = entry["master"]
    found = {key: 0 for key in named}
    macros = []
    problems = []
    for name, master in cells:
        key = tuple(re.split(r"[./]", name)[-2:])
        if named.get(key) == master:
            found[key] += 1
            macros.append((name, master))
        elif master in named.values():
            problems.append(f"macro {name} ({master}) is not in the part's macro set")
    for (wrapper, inst), count in found.items():
        if count != 1:
            problems.append(f"expected one {named[(wrapper, inst)]} as {wrapper}.{inst}, found {count}")
    return macros, problems
