#!/usr/bin/env python3
"""Power window of a testbench run in ps, from its log: the last workload window, else its idle end."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle-ns", type=float, required=True, help="length of an idle window")
    parser.add_argument("log")
    arguments = parser.parse_args()

    figures = {}
    with open(arguments.log) as file:
        text = file.read()
    for name, value in re.findall(r"^(?:FIGURE|POWER) (\w+) ([-\d.]+)$", text, re.M):
        figures[name] = float(value)
    if not re.search(r"^BENCH PASS$", text, re.M):
        print(f"{arguments.log}: the testbench did not pass", file=sys.stderr)
        return 1

    # The last workload frame gives the window, and a run without one is idle to its end.
    if "power_from_ns" in figures and "power_to_ns" in figures:
        start, end = figures["power_from_ns"], figures["power_to_ns"]
    elif "end_ns" in figures:
        # The window closes a few cycles before the testbench's own end, so that the power
        # top ends the run and shows that the window was reached.
        end = figures["end_ns"] - 10.0
        start = end - arguments.idle_ns
    else:
        print(f"{arguments.log}: no power window or end time", file=sys.stderr)
        return 1
    if start <= 0.0 or end <= start:
        print(f"{arguments.log}: empty power window {start} to {end} ns", file=sys.stderr)
        return 1
    print(f"{round(start * 1000)} {round(end * 1000)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
