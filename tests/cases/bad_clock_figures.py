#!/usr/bin/env python3
"""Writes a copy of a clock figure file with the slow corner's register spread of clk set to 40.5 ps."""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
changed = 0
with open(target, "w") as file:
    for line in lines:
        name, value = line.split()
        if name == "slow_clk_spread":
            value = "40.50"
            changed += 1
        file.write(f"{name} {value}\n")
if changed != 1:
    raise SystemExit(f"bad_clock_figures: {source} has no slow_clk_spread")
