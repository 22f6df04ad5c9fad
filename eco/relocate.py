#!/usr/bin/env python3
"""Prints a patched copy's design description with its files named from the project's root."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the patched copy, relative to the project's root")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    design = json.loads((source / "design.json").read_text())

    def moved(path):
        if not (source / path).exists():
            sys.exit(f"relocate: {path} is not in {source}")
        return str(source / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
