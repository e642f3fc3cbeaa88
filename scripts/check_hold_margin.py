#!/usr/bin/env python3
"""Holds the hold slack of a sign-off run at the fast corner to the block's margin.

usage: check_hold_margin.py SIGNOFF_OUT --margin-ps PS --modes MODE... [--corner FF]
"""

import argparse
import json
import pathlib
import re
import sys

SLACK = re.compile(r"^(-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?) ns\b")


def fail(message):
    print(f"FAIL check-hold-margin: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", default="FF")
    args = parser.parse_args()

    path = pathlib.Path(args.run) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path}: {error}")
    slack_check = report.get("checks", {}).get("slack")
    if slack_check is None:
        fail(f"{path}: the run has no slack check")
    items = {item.get("name"): item for item in slack_check.get("items", [])}

    lines = []
    below = []
    for mode in args.modes:
        name = f"hold/{mode}/{args.corner}"
        if name not in items:
            fail(f"{path}: no item {name}")
        text = items[name].get("text", "")
        match = SLACK.match(text)
        if not match:
            fail(f"{path}: {name}: no slack in '{text}'")
        slack_ps = float(match.group(1)) * 1000.0
        lines.append(f"{name} {slack_ps:+.1f} ps")
        if slack_ps < args.margin_ps:
            below.append(f"{name} {slack_ps:+.1f} ps")

    if below:
        fail(f"{', '.join(below)} below {args.margin_ps:+.1f} ps ({path.parent})")
    print(f"PASS check-hold-margin: {', '.join(lines)}, at least {args.margin_ps:+.1f} ps ({path.parent})")


if __name__ == "__main__":
    main()
