#!/usr/bin/env python3
"""Compares the obstructions of two abstracts layer by layer.

The later abstract passes where every obstruction of it lies inside the earlier one's on the same
layer, so that a top routed against the earlier abstract keeps clear of the later block. Area that
the earlier abstract obstructs and the later leaves open is reported.
"""
import sys

from check_new_shapes import obstructions, uncovered


def main():
    earlier_path, later_path = sys.argv[1:3]
    earlier = obstructions(earlier_path)
    later = obstructions(later_path)
    failures = 0
    changed = 0
    for layer in sorted(set(earlier) | set(later)):
        old = earlier.get(layer, [])
        new = later.get(layer, [])
        if sorted(old) == sorted(new):
            continue
        changed += 1
        added = sum(uncovered(rect, old) for rect in new)
        opened = sum(uncovered(rect, new) for rect in old)
        print(f"compare_obstructions: {layer}: {len(old)} rectangles, now {len(new)}; "
              f"{added:.6f} um2 obstructed that was open, {opened:.6f} um2 open that was obstructed")
        if added > 1e-9:
            print(f"FAIL compare_obstructions: {layer} obstructs {added:.6f} um2 that {earlier_path} leaves open")
            failures += 1
    if failures:
        sys.exit(1)
    print(f"PASS compare_obstructions: {changed} layers differ, and every obstruction lies inside the earlier abstract's")


if __name__ == "__main__":
    main()
