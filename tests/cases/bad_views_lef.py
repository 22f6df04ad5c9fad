#!/usr/bin/env python3
"""Writes a damaged copy of the hand-off LEF for the views check.

One video input pin is mirrored from the west edge onto the east edge, on its own layer.
Run by make views-lef-bad, which expects that pin to be found on the wrong side.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)(\s+[-\d.]+\s+)([-\d.]+)(\s+[-\d.]+\s*;.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pin", default="s_axis_tdata[0]")
    parser.add_argument("lef", help="LEF view to copy")
    parser.add_argument("damaged", help="where the damaged copy goes")
    arguments = parser.parse_args()

    with open(arguments.lef) as file:
        lines = file.read().splitlines()
    size = next((re.search(r"SIZE\s+([\d.]+)\s+BY", line) for line in lines if line.strip().startswith("SIZE")), None)
    if size is None:
        print(f"{arguments.lef}: no SIZE", file=sys.stderr)
        return 1
    width = float(size[1])

    inside = False
    moved = 0
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {arguments.pin}":
            inside = True
        elif line.strip() == f"END {arguments.pin}":
            inside = False
        elif inside and (rect := RECT.match(line)):
            left, right = float(rect[2]), float(rect[4])
            lines[index] = f"{rect[1]}{width - right:.3f}{rect[3]}{width - left:.3f}{rect[5]}"
            moved += 1
    if moved == 0:
        print(f"{arguments.lef}: no shape of pin {arguments.pin}", file=sys.stderr)
        return 1

    with open(arguments.damaged, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"moved {moved} shapes of {arguments.pin} to the east edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
