#!/usr/bin/env python3
"""Standard-cell power of the idle, 60p and 120p workloads, and their ratios to 120p."""

import argparse
import sys

GROUPS = ("Sequential", "Combinational", "Clock")
ANNOTATED_MIN_PCT = 95.0
IDLE_LIMIT_PCT = 15.0
IDLE_PLAN_PCT = 10.0
P60_LIMIT_PCT = 60.0


def standard_cell_mw(path):
    """Sum of the sequential, combinational and clock groups, with the parasitics used."""
    groups = {}
    parasitics = None
    pins = None
    annotated = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if line.startswith("parasitics:"):
                parasitics = line.split(":", 1)[1].strip()
            elif line.startswith("pins:"):
                pins = int(fields[1])
            elif line.startswith("Annotated") and fields[-2:] == ["pin", "activities."]:
                annotated = int(fields[1])
            elif fields and fields[0] in GROUPS + ("Macro", "Total") and len(fields) >= 5:
                groups[fields[0]] = float(fields[4]) * 1e3
    missing = [name for name in GROUPS + ("Total",) if name not in groups]
    missing += [name for name, value in (("parasitics", parasitics), ("pins", pins), ("Annotated", annotated))
                if value is None]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line in the power report")
    # Pins without activity would fall back to a default toggle rate and hide a bad file.
    if annotated < ANNOTATED_MIN_PCT / 100.0 * pins:
        raise ValueError(f"{path}: activity on {annotated} of {pins} pins")
    return sum(groups[name] for name in GROUPS), parasitics


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="power report of the idle workload")
    parser.add_argument("--p60", required=True, help="power report of the UHD 60p workload")
    parser.add_argument("--p120", required=True, help="power report of the UHD 120p workload")
    arguments = parser.parse_args()

    try:
        idle, parasitics = standard_cell_mw(arguments.idle)
        p60, _ = standard_cell_mw(arguments.p60)
        p120, _ = standard_cell_mw(arguments.p120)
    except (OSError, ValueError) as error:
        print(f"power: FAIL {error}")
        return 1
    if p120 <= 0.0:
        print("power: FAIL no power at 120p")
        return 1

    # Figures on parasitics from placement are estimates, and say so.
    estimate = "" if parasitics.startswith("extracted") else " (estimate)"
    print(f"power: {idle:.3f} mW idle, {p60:.3f} mW 60p, {p120:.3f} mW 120p at TT, "
          f"parasitics {parasitics}{estimate}")

    failed = False
    idle_pct = 100.0 * idle / p120
    verdict = "PASS" if idle_pct <= IDLE_LIMIT_PCT else "FAIL"
    plan = "within" if idle_pct < IDLE_PLAN_PCT else "over"
    print(f"power_idle: {verdict} {idle_pct:.1f}% of 120p{estimate} "
          f"(limit {IDLE_LIMIT_PCT:.0f}%, {plan} the planned {IDLE_PLAN_PCT:.0f}%)")
    failed |= verdict == "FAIL"

    p60_pct = 100.0 * p60 / p120
    verdict = "PASS" if p60_pct <= P60_LIMIT_PCT else "FAIL"
    print(f"power_60p: {verdict} {p60_pct:.1f}% of 120p{estimate} (limit {P60_LIMIT_PCT:.0f}%)")
    failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
