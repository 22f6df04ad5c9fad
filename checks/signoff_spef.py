#!/usr/bin/env python3
"""Prints the sign-off command's typical SPEF for a layout database, if one of its runs read that layout,
and nothing if none did."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build", help="folder that holds the sign-off runs")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("database", help="layout database; its DEF of the same name is compared")
    arguments = parser.parse_args()

    definition = Path(arguments.database).with_suffix(".def")
    if not definition.is_file():
        print(f"signoff_spef: no DEF '{definition}' beside the database", file=sys.stderr)
        return 1
    digest = hashlib.sha256(definition.read_bytes()).hexdigest()

    # A run counts only when it has finished and names exactly this DEF among its inputs.
    # A report that cannot be read stops the search, since it may be the run that read this DEF.
    for report in sorted(Path(arguments.runs).glob("signoff*/**/report.json")):
        try:
            inputs = json.loads(report.read_text()).get("inputs", {})
        except (OSError, ValueError) as error:
            print(f"signoff_spef: cannot read {report}: {error}", file=sys.stderr)
            return 1
        if digest not in inputs.values():
            continue
        spef = report.parent / "parasitics" / f"{arguments.corner}.spef"
        if spef.is_file():
            print(spef)
            return 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
