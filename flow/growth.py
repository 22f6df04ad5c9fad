#!/usr/bin/env python3
"""Cells that layout added to the synthesized netlist, by cause, from a layout DEF."""

import re
import sys
from collections import Counter

# instance name patterns of the cells that each step adds
CAUSES = [
    ("spare cells", r"^spare_"),
    ("hold repair", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf_|clkload|cts_)"),
    ("scan enable tree", r"^scan_enable_"),
    ("lockup latches", r"^scan_lockup_"),
    ("port buffers", r"^(input\d+|output\d+|port_buffer_\d+)$"),
    ("macro tap and pin buffers", r"^macro_(tap|pin)_\d+$"),
    ("scan branch buffers", r"^scan_branch"),
    ("setup and electrical repair", r"^(rebuffer|split|remap|wire|max_cap|max_length|max_slew|fanout|load_slew|gate_clone|repair)"),
]
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def placed_cells(def_file):
    names = []
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if not fields[2].startswith(SKIPPED):
                    names.append(fields[1].replace("\\", ""))
    return names


def synthesized_cells(netlist):
    count = 0
    with open(netlist) as stream:
        for line in stream:
            if re.match(r"^\s*[A-Za-z_][A-Za-z0-9_]*(_ASAP7_75t_[A-Z]+|fakeram\w*)\s", line):
                count += 1
    return count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: growth.py LAYOUT.def SYNTH.v")
    names = placed_cells(sys.argv[1])
    synthesized = synthesized_cells(sys.argv[2])
    if not names or not synthesized:
        sys.exit("growth: no cells read")
    causes = Counter()
    for name in names:
        for cause, pattern in CAUSES:
            if re.search(pattern, name):
                causes[cause] += 1
                break
        else:
            causes["synthesized or resized"] += 1
    print(f"growth: {synthesized} synthesized cells, {len(names)} placed cells, "
          f"{100.0 * (len(names) - synthesized) / synthesized:+.1f}%")
    own = len(names) - causes["spare cells"]
    print(f"growth: without the spare cells: {own} placed cells, {100.0 * (own - synthesized) / synthesized:+.1f}%")
    for cause, _ in CAUSES:
        print(f"growth: {cause}: {causes[cause]} ({100.0 * causes[cause] / synthesized:.1f}% of synthesis)")
    # Repair also restructures logic, so some synthesized cells are gone; their count is
    # set against the cells that setup repair added.
    removed = synthesized - causes["synthesized or resized"]
    print(f"growth: synthesized cells that repair took out or rebuilt: {removed}")
    print(f"growth: setup and electrical repair, net: {causes['setup and electrical repair'] - removed:+d}")


if __name__ == "__main__":
    main()
