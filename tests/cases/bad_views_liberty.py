#!/usr/bin/env python3
"""Writes a damaged copy of a hand-off Liberty view for the views check.

The rising hold check of one video input grows by 50 ps in every entry of its table.
Run by make views-timing-bad, which expects that figure to differ from the block's own.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pin", default="s_axis_tdata[0]")
    parser.add_argument("--timing-type", default="hold_rising")
    parser.add_argument("--table", default="rise_constraint")
    parser.add_argument("--shift-ps", type=float, default=50.0)
    parser.add_argument("liberty", help="Liberty view to copy")
    parser.add_argument("damaged", help="where the damaged copy goes")
    arguments = parser.parse_args()

    with open(arguments.liberty) as file:
        lines = file.read().splitlines()

    # pin group, then its timing group of that type, then the table's values up to its brace
    state = "pin"
    changed = 0
    for index, line in enumerate(lines):
        text = line.strip()
        if state == "pin" and text == f'pin("{arguments.pin}") {{':
            state = "timing"
        elif state == "timing" and text == f"timing_type : {arguments.timing_type};":
            state = "table"
        elif state == "table" and text.startswith(f"{arguments.table}("):
            state = "values"
        elif state == "values" and text.startswith("}"):
            break
        elif state == "values":
            head, quoted, tail = line.partition('"')
            numbers = NUMBER.sub(lambda match: f"{float(match[0]) + arguments.shift_ps:g}", tail.rpartition('"')[0])
            lines[index] = f'{head}"{numbers}"{tail.rpartition(chr(34))[2]}'
            changed += 1
    if changed == 0:
        print(f"{arguments.liberty}: no {arguments.table} of {arguments.timing_type} at {arguments.pin}", file=sys.stderr)
        return 1

    with open(arguments.damaged, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{arguments.pin} {arguments.timing_type} {arguments.table}: {changed} rows {arguments.shift_ps:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
