#!/usr/bin/env python3
"""Counts the markers of a KLayout DRC report by rule and prints a verdict line: PASS only for a
report that holds every expected rule and no marker."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name that starts the verdict line")
    parser.add_argument("--rules", required=True, help="rules that the report must hold, with spaces between them")
    parser.add_argument("report", help="KLayout report database (.lyrdb)")
    arguments = parser.parse_args()
    name = arguments.name

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"{name}: FAIL cannot read {arguments.report}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"{name}: FAIL {arguments.report} has no categories or no items")
        return 1

    # Category names are written quoted when they hold a dot.
    rules = {category.findtext("name", "").strip("'") for category in categories}
    missing = [rule for rule in arguments.rules.split() if rule not in rules]
    if missing:
        print(f"{name}: FAIL rules not run: {' '.join(missing)}")
        return 1

    counts = collections.Counter()
    places = {}
    for item in items:
        rule = item.findtext("category", "").strip("'")
        value = item.findtext("values/value")
        if rule not in rules or value is None:
            print(f"{name}: FAIL cannot read a marker of rule '{rule}'")
            return 1
        counts[rule] += 1
        places.setdefault(rule, f"{value} in {item.findtext('cell', '?')}")

    for rule in sorted(rules):
        print(f"{rule:10} {counts[rule]:7d}  {places.get(rule, '')}")
    if counts:
        found = ", ".join(f"{rule} {counts[rule]}" for rule in sorted(counts))
        print(f"{name}: FAIL {sum(counts.values())} markers: {found}")
        return 1
    print(f"{name}: PASS 0 markers in {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
