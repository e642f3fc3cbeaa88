import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import part  # noqa: E402


def fail(label, text):
    print(f"FAIL halves {label}: {text}")
    sys.exit(1)


def build_sources(label, path):
    if os.path.isdir(path):
        records = glob.glob(os.path.join(path, "*__verFiles.dat"))
        if len(records) != 1:
            fail(label, f"{path} holds {len(records)} records of the files that the build read, not one")
        # lines "S size ... "hash" "path"" name the sources that the build read
        files = []
        for line in open(records[0]):
            if line.startswith("S "):
                files.append(re.findall(r'"([^"]*)"', line)[-1])
        return files
    if os.path.isfile(path):
        return [line.strip() for line in open(path) if line.strip()]
    fail(label, f"no build folder or file list {path}")


def memories(label, files, top, cells):
    with tempfile.TemporaryDirectory() as folder:
        design = os.path.join(folder, "design.json")
        script = "".join(f"read_liberty -lib {lib}; " for lib in cells)
        script += (f"read_slang --ignore-assertions --timescale 1ns/1ps --top {top} {' '.join(files)}; "
                   f"memory_collect; write_json {design}")
        try:
            run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                                 env=dict(os.environ, TMPDIR="/tmp"))
        except OSError as error:
            fail(label, f"Yosys did not run: {error}")
        if run.returncode != 0 or not os.path.isfile(design):
            lines = (run.stdout + run.stderr).strip().splitlines() or ["no message"]
            fail(label, f"the elaboration stopped: {lines[-1]}")
        modules = json.load(open(design))["modules"]
    found = {}
    for cell in modules[top]["cells"].values():
        if cell["type"] != "$mem_v2":
            continue
        name = cell["parameters"]["MEMID"].lstrip("\\")
        source = cell["attributes"].get("src", "").split(":")[0]
        found[name] = (source, int(cell["parameters"]["SIZE"], 2), int(cell["parameters"]["WIDTH"], 2))
    return found


# the macros in each SRAM wrapper of a bench build, from an elaboration of the files that it read
parser = argparse.ArgumentParser()
parser.add_argument("label")
parser.add_argument("sources", help="a simulator build folder with its record of the sources, or a file list")
parser.add_argument("--outline", required=True, help="the part's description")
parser.add_argument("--top", required=True)
parser.add_argument("--cells", action="append", default=[], help="Liberty of the kit cells, read as black boxes")
args = parser.parse_args()

description = part.load(args.outline)
files = build_sources(args.label, args.sources)

# Files outside the checkout are the simulator's own and the kit's cell models, which Yosys cannot
# read; the kit's cells come from --cells instead.
inside = [path for path in files if not os.path.isabs(path)]
missing = [path for path in inside if not os.path.isfile(path)]
if missing:
    fail(args.label, f"the build read files that are gone: {' '.join(missing)}")
found = memories(args.label, inside, args.top, args.cells)

# each wrapper instance holds exactly the macro instances of its set, each a memory of the set's model
problems = []
summary = []
for role, entry in description["macro_set"].items():
    shapes = set()
    for wrapper in entry["wrappers"]:
        held = {}
        for name, (source, words, bits) in found.items():
            parts = name.split(".")
            if len(parts) >= 3 and parts[-3] == wrapper:
                held[parts[-2]] = (source, words, bits)
        if not held:
            problems.append(f"no wrapper {wrapper} with a memory")
            continue
        have = ", ".join(f"{instance} ({source}, {words} x {bits})" for instance, (source, words, bits) in sorted(held.items()))
        if sorted(held) != sorted(entry["instances"]):
            problems.append(f"{wrapper} holds {have}, not {' and '.join(entry['instances'])}")
            continue
        wrong = [instance for instance, (source, _, _) in held.items() if source != entry["model"]]
        if wrong:
            problems.append(f"{wrapper} holds {have}, not {entry['model']}")
            continue
        shapes.update((words, bits) for _, words, bits in held.values())
    shape = ", ".join(f"{words} x {bits}" for words, bits in sorted(shapes))
    summary.append(f"{', '.join(entry['wrappers'])} each hold {' and '.join(entry['instances'])} "
                   f"({entry['master']}, {shape})")

if problems:
    for problem in problems:
        print(f"FAIL halves {args.label}: {problem}")
    sys.exit(1)
print(f"PASS halves {args.label}: {'; '.join(summary)}")
