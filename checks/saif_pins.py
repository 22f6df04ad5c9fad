#!/usr/bin/env python3
"""Moves the net activity of a netlist simulation onto the pins of every standard cell."""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s*|[^()]*?)\s*\)', re.S)


def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced parentheses")
    return stack[0]


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write(node, out, depth=0):
    if isinstance(node, str):
        out.write(node)
        return
    if all(isinstance(item, str) or all(isinstance(inner, str) for inner in item) for item in node):
        out.write("(" + " ".join(item if isinstance(item, str) else "(" + " ".join(item) + ")" for item in node) + ")")
        return
    out.write("(")
    for index, item in enumerate(node):
        if index:
            out.write("\n" + "  " * (depth + 1) if isinstance(item, list) else " ")
        write(item, out, depth + 1)
    out.write(")")


def find_scope(root, path):
    node = root
    for name in path:
        for item in node:
            if isinstance(item, list) and item[:1] == ["INSTANCE"] and plain(item[1]) == name:
                node = item
                break
        else:
            raise KeyError(f"scope {'/'.join(path)} not in the activity file")
    return node


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scope", required=True, help="instance path of the design, with /")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-missing-pct", type=float, default=1.0)
    parser.add_argument("activity")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.activity) as file:
        root = parse(file.read())
    saif = next(item for item in root if isinstance(item, list) and item[:1] == ["SAIFILE"])
    design = find_scope(saif, arguments.scope.split("/"))

    # net activity of the design's own scope
    activity = {}
    kept = {}
    for item in design[2:]:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                activity[plain(entry[0])] = entry[1:]
        elif isinstance(item, list) and item[:1] == ["INSTANCE"]:
            kept[plain(item[1])] = item

    # Macro instances already carry their pins, and keep them as written.
    with open(arguments.netlist) as file:
        netlist = file.read()
    cells = []
    pins = 0
    missing = []
    for cell, name, body in INSTANCE.findall(netlist):
        if cell == "module":
            continue
        name = name[1:].strip() if name.startswith("\\") else name
        if name in kept:
            continue
        entries = []
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net or net.startswith("{") or "'" in net:
                continue
            net = net[1:].strip() if net.startswith("\\") else net
            pins += 1
            if net not in activity:
                missing.append(f"{name}/{pin} ({net})")
                continue
            entries.append([escaped(pin)] + activity[net])
        if entries:
            cells.append(["INSTANCE", escaped(name), ["NET"] + entries])

    share = 100.0 * len(missing) / max(pins, 1)
    print(f"saif: {len(cells)} cells, {pins} pins, {len(missing)} without activity ({share:.2f}%)")
    for pin in missing[:5]:
        print(f"saif: no activity for {pin}")
    if pins == 0 or share > arguments.max_missing_pct:
        print("saif: too many pins without activity")
        return 1

    design[:] = design[:2] + [item for item in design[2:] if isinstance(item, list)] + cells
    with open(arguments.output, "w") as out:
        write(saif, out)
        out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
