#!/usr/bin/env python3
"""Holds the clock figures of a changed layout to those of its start: register spread and macro leads."""

import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"clock_tree: FAIL {path}:{number} is not a figure line: {line.rstrip()}")
            figures[fields[0]] = float(fields[1])
    if not figures:
        raise SystemExit(f"clock_tree: FAIL {path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("start")
    parser.add_argument("changed")
    arguments = parser.parse_args()

    start = read_figures(arguments.start)
    changed = read_figures(arguments.changed)
    if set(start) != set(changed):
        print(f"clock_tree: FAIL the files name different figures: {sorted(set(start) ^ set(changed))}")
        return 1

    # Spread and leads are held to the tolerance; means and port offsets are printed beside them.
    judged = [name for name in sorted(start) if "_spread" in name or "_lead_" in name]
    if not any("_lead_" in name for name in judged) or not any("_spread" in name for name in judged):
        print("clock_tree: FAIL no spread or no macro lead among the figures")
        return 1
    failures = 0
    for name in sorted(start):
        difference = changed[name] - start[name]
        held = name in judged
        verdict = "" if not held else ("  over" if abs(difference) > arguments.tolerance_ps else "")
        print(f"clock_tree: {name:44s} {start[name]:8.2f} {changed[name]:8.2f} {difference:+7.2f}"
              f"{'' if held else '  (not judged)'}{verdict}")
        if verdict:
            failures += 1
    worst = max(abs(changed[name] - start[name]) for name in judged)
    if failures:
        print(f"clock_tree: FAIL {failures} of {len(judged)} spread and lead figures move by more than "
              f"{arguments.tolerance_ps} ps, at most {worst:.2f} ps")
        return 1
    print(f"clock_tree: PASS {len(judged)} spread and lead figures within {arguments.tolerance_ps} ps, at most {worst:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
