#!/usr/bin/env python3
import json
import sys

path = sys.argv[1]
try:
    report = json.load(open(path))
    counted = report["counted"]
    golden, candidate = counted["stores"]
    dropped = counted["instances_dropped"][1]
    line = (f"{report['verdict']} (exit {report['exit_code']}): {counted['outputs_compared']} outputs and "
            f"{counted['box_pins_compared']} macro pins compared, {golden} state bits in the RTL and "
            f"{candidate} in the netlist, {dropped} netlist instances dropped, "
            f"{report['comparison']['differences_found']} differences, {report['resources']['wall_s']:.0f} s")
    for difference in report["comparison"]["differences"][:1]:
        line += f", first at {difference['candidate']} in frame {difference['frames']}"
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"summary: no readable report in {path}: {error}")
print(line)
