#!/usr/bin/env python3
"""Port timing of the block's Liberty views against its own timing, corner by corner."""

import argparse
import sys
from pathlib import Path

# Both readings look the view's tables up on their first index (no slew at the ports and no
# load beyond the port's own), so no interpolation enters. What is left is the view's rounding
# to 0.01 ps and the wire to each port, well under a picosecond. 3 ps leaves room for that and
# stays far below the 22 ps of setup uncertainty that the chip adds at every port.
TOLERANCE_PS = 3.0

KINDS = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clock to output, late",
    "output_min": "clock to output, early",
    "latency_min": "clock latency, early",
    "latency_max": "clock latency, late",
}


def read_figures(path):
    """{(kind, port, clock, edge): ps}, with None where the view gives no such figure."""
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "figure" and fields[1] in KINDS:
            figures[tuple(fields[1:5])] = None if fields[5] == "absent" else float(fields[5])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of CORNER_liberty.log and CORNER_database.log")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()
    tolerance = arguments.tolerance_ps

    rows = []
    misses = []
    compared = 0
    largest = 0.0
    for corner in arguments.corners:
        try:
            view = read_figures(Path(arguments.logs) / f"{corner}_liberty.log")
            block = read_figures(Path(arguments.logs) / f"{corner}_database.log")
        except OSError as error:
            print(f"views_timing: FAIL {error}")
            return 1
        if not block:
            misses.append(f"{corner} no figures from the database")
        keys = sorted(set(view) | set(block), key=lambda key: (list(KINDS).index(key[0]), key[1], key[3]))
        for key in keys:
            kind, port, clock, edge = key
            name = f"{corner} {kind} {port} {edge}"
            label = [corner, f"{KINDS[kind]} {port} ({clock})", edge]
            if key in view and view[key] is None:
                rows.append(label + ["not given", f"{block.get(key, 0.0):.2f}", "not given by the view"])
                misses.append(f"{name} not given by the view")
                continue
            if view.get(key) is None or block.get(key) is None:
                side = "view" if view.get(key) is None else "database"
                rows.append(label + ["" if side == "view" else f"{view[key]:.2f}",
                                     "" if side == "database" else f"{block[key]:.2f}", f"no figure from the {side}"])
                misses.append(f"{name} missing from the {side}")
                continue
            difference = view[key] - block[key]
            compared += 1
            largest = max(largest, abs(difference))
            off = abs(difference) > tolerance
            rows.append(label + [f"{view[key]:.2f}", f"{block[key]:.2f}",
                                 f"{difference:+.2f}" + (" off" if off else "")])
            if off:
                misses.append(f"{name} {difference:+.2f}")

    header = ["corner", "figure (clock)", "edge", "view (ps)", "block (ps)", "difference"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()

    if compared == 0 and not misses:
        misses.append("no figure compared")
    if misses:
        print(f"views_timing: FAIL {len(misses)} of {len(rows)} figures off by more than {tolerance:.1f} ps "
              f"or missing: {', '.join(misses)}")
        return 1
    print(f"views_timing: PASS {compared} figures at {' and '.join(arguments.corners)} within {tolerance:.1f} ps "
          f"of the block's own timing (largest {largest:.2f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
