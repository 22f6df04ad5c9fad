#!/usr/bin/env python3
"""Writes a copy of a pin-level SAIF file without the clock pin of one macro.

Run by make power-macros-bad, which expects the power check to refuse the macro's clock rate.
"""

import argparse
import re
import sys


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--macro", required=True, help="instance name of the macro")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("saif", help="pin-level SAIF file to copy")
    parser.add_argument("damaged", help="where the damaged copy goes")
    arguments = parser.parse_args()

    with open(arguments.saif) as file:
        text = file.read()

    # the macro's own section, up to the next instance
    section = re.search(r"\(INSTANCE " + re.escape(escaped(arguments.macro)) + r"\s", text)
    if section is None:
        print(f"{arguments.saif}: no instance {arguments.macro}", file=sys.stderr)
        return 1
    end = text.find("(INSTANCE ", section.end())
    end = len(text) if end < 0 else end
    pin = re.compile(r"\n\s*\(" + re.escape(escaped(arguments.pin)) + r"\s+(\([A-Z0-9]+\s+\d+\)\s*)+\)")
    entry = pin.search(text, section.end(), end)
    if entry is None:
        print(f"{arguments.saif}: no pin {arguments.pin} of {arguments.macro}", file=sys.stderr)
        return 1

    with open(arguments.damaged, "w") as file:
        file.write(text[:entry.start()] + text[entry.end():])
    print(f"{arguments.macro}/{arguments.pin}: removed {entry[0].strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
