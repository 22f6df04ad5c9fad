#!/usr/bin/env python3
"""Write a damaged copy of a gate-level netlist for the equivalence checks.

The copy is generated: one XOR2 gate (the first in the file, or the one named) becomes the
XNOR2 of the same drive strength and threshold, so that one output bit of the design is
inverted. The checks must report the copy as different from the RTL.
"""

import argparse
import re
import sys

GATE = re.compile(r"^(\s*)(XOR2)(x\w+_ASAP7_75t_\w+)(\s+)(\S+)(\s*\()", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist to copy")
    parser.add_argument("damaged", help="where the damaged copy goes")
    parser.add_argument("--instance", help="XOR2 instance to change (the first one by default)")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    for match in GATE.finditer(text):
        if arguments.instance in (None, match.group(5)):
            break
    else:
        sys.exit(f"bad_netlist: no XOR2 gate {arguments.instance or ''} in {arguments.netlist}")

    cell = match.group(2) + match.group(3)
    twin = "XNOR2" + match.group(3)
    damaged = text[: match.start(2)] + twin + text[match.end(3) :]
    with open(arguments.damaged, "w") as target:
        target.write(damaged)
    print(f"bad_netlist: {match.group(5)} changed from {cell} to {twin}")


if __name__ == "__main__":
    main()
