#!/usr/bin/env python3
"""Holds the clock figures of a routed layout to the block's clock targets."""

import argparse
import sys

# sign-off's clock skew target and the plan's macro lead at FF, in ps
SKEW_LIMIT_PS = 40.0
LEAD_FAST_PS = 60.0


def read_figures(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"clock_tree: FAIL {path}:{number} is not a figure line: {line.rstrip()}")
            figures[fields[0]] = float(fields[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures")
    arguments = parser.parse_args()
    figures = read_figures(arguments.figures)

    spreads = [f"{corner}_clk_spread" for corner in ("slow", "fast")]
    leads = sorted(name for name in figures if name.startswith("fast_lead_"))
    missing = [name for name in spreads if name not in figures]
    if missing or not leads:
        print(f"clock_tree: FAIL figures missing from {arguments.figures}: {missing or 'every fast_lead_*'}")
        return 1

    failures = []
    for name in sorted(figures):
        value = figures[name]
        over = (name in spreads and value > SKEW_LIMIT_PS) or (name in leads and value < LEAD_FAST_PS)
        print(f"clock_tree: {name:44s} {value:8.2f}{'  missed' if over else ''}")
        if over:
            failures.append(name)
    worst_spread = max(figures[name] for name in spreads)
    least_lead = min(figures[name] for name in leads)
    summary = (f"register spread at most {worst_spread:.2f} ps (limit {SKEW_LIMIT_PS:.0f}), "
               f"macro lead at FF at least {least_lead:.2f} ps (limit {LEAD_FAST_PS:.0f})")
    if failures:
        print(f"clock_tree: FAIL {len(failures)} figures missed, {summary}")
        return 1
    print(f"clock_tree: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
