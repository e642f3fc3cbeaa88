"""Writes a reference release's SRAM clock pin arrivals for a part whose bank wrappers hold other
macros: each pin of the release's macro in a wrapper becomes the same pin of every macro that the
part's macro set puts in that wrapper, at the same arrival."""

import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import part  # noqa: E402


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: sram_reference.py REFERENCE.tsv PART.json OUT.tsv")
    reference, description, out = sys.argv[1:]
    roles = {wrapper: entry for entry in part.load(description)["macro_set"].values() for wrapper in entry["wrappers"]}
    lines = [f"# written by flow/sram_reference.py from {reference} for {description}\n"]
    pins = 0
    with open(reference) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                lines.append(line)
                continue
            fields = line.split()
            if len(fields) != 2 or "/" not in fields[0]:
                raise SystemExit(f"sram_reference: cannot read the line '{line.rstrip()}' of {reference}")
            macro, pin = fields[0].split("/")
            path = macro.split(".")
            if len(path) < 2 or path[-2] not in roles:
                raise SystemExit(f"sram_reference: {macro} of {reference} is in no wrapper of the macro set")
            entry = roles[path[-2]]
            if pin not in entry["clock_pins"]:
                raise SystemExit(f"sram_reference: {pin} of {macro} is no clock pin of {entry['master']}")
            for inst in entry["instances"]:
                lines.append(" ".join([".".join(path[:-1] + [inst]) + "/" + pin, fields[1]]) + "\n")
                pins += 1
    if pins != part.clock_pin_count(part.load(description)):
        raise SystemExit(f"sram_reference: {pins} pins written, the macro set has {part.clock_pin_count(part.load(description))}")
    with open(out, "w") as file:
        file.writelines(lines)
    print(f"sram_reference: {pins} pins in {out}")


main()
