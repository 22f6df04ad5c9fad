#!/usr/bin/env python3
"""Fan-in cones of the registers that a changed netlist adds, as Tcl commands for a layout ECO.

Registers and clock gates whose names the released netlist lacks are new. Their cones are
followed back through the combinational cells of the changed netlist to registers, clock gates
and ports. A cone ends at a released register by its name, since synthesis keeps register names,
so the ECO reads that register's output in the routed database. Synthesis appends the kind of
flop that it inferred ($_DFF_P_, $_SDFF_PP0_ and so on), which a change elsewhere can alter, so
registers are matched without that suffix.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
    return directions


def read_netlist(path):
    instances = {}
    ports = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.replace(";", " ").replace(",", " ").split()
            if words and words[0] in ("input", "output") and current is None:
                for word in words[1:]:
                    if not word.startswith("["):
                        ports[word] = words[0]
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = unescape(match.group(2))
                instances[current] = (match.group(1), {})
                continue
            match = CONNECTION.match(line)
            if match and current is not None:
                net = match.group(2).strip()
                if net:
                    instances[current][1][match.group(1)] = unescape(net)
                continue
            if line.strip() == ");":
                current = None
    return instances, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the release")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--output", required=True, help="Tcl file of eco_cell commands")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    released, _ = read_netlist(arguments.released)
    changed, ports = read_netlist(arguments.changed)

    def is_output(master, pin):
        if master not in directions or pin not in directions[master]:
            sys.exit(f"eco_cones: no direction for {master}/{pin}")
        return directions[master][pin] == "OUTPUT"

    # A macro's buses are joined in the netlist; a cone that reaches one stops with no driver.
    drivers = {}
    for name, (master, pins) in changed.items():
        if master.startswith("fakeram"):
            continue
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)

    released_registers = {base_name(name): name for name, (master, _) in released.items()
                          if SEQUENTIAL.match(master)}
    added = [name for name, (master, _) in changed.items()
             if SEQUENTIAL.match(master) and base_name(name) not in released_registers]
    if not added:
        sys.exit("eco_cones: the changed netlist adds no register")
    for name in added:
        if changed[name][0].startswith("fakeram"):
            sys.exit(f"eco_cones: a macro is new ({name}), which this ECO does not place")

    # cones
    cone = set(added)
    leaves = {}
    pending = [net for name in added for pin, net in changed[name][1].items()
               if not is_output(changed[name][0], pin)]
    while pending:
        net = pending.pop()
        if net in leaves or net in drivers and drivers[net][0] in cone:
            continue
        if net not in drivers:
            base = re.sub(r"\[\d+\]$", "", net)
            if ports.get(base) != "input":
                sys.exit(f"eco_cones: net {net} has no driver")
            leaves[net] = ("port", net)
            continue
        name, pin = drivers[net]
        master = changed[name][0]
        if SEQUENTIAL.match(master):
            if base_name(name) not in released_registers:
                sys.exit(f"eco_cones: {name} is new but not in the cone's start set")
            leaves[net] = ("register", released_registers[base_name(name)], pin)
            continue
        cone.add(name)
        pending.extend(n for p, n in changed[name][1].items() if not is_output(master, p))

    # commands
    def net_spec(net):
        if net in leaves:
            leaf = leaves[net]
            return "{" + " ".join(["port", "{" + leaf[1] + "}"] if leaf[0] == "port"
                                  else ["register", "{" + leaf[1] + "}", leaf[2]]) + "}"
        return "{net {" + net + "}}"

    registers = sum(1 for name in cone if SEQUENTIAL.match(changed[name][0]) and not changed[name][0].startswith("ICG"))
    gates = sum(1 for name in cone if changed[name][0].startswith("ICG"))
    with open(arguments.output, "w") as tcl:
        tcl.write(f"# Generated by flow/eco_cones.py from {arguments.changed} against {arguments.released}; do not edit\n")
        tcl.write(f"# {len(cone)} cells: {registers} registers, {gates} clock gates, "
                  f"{len(cone) - registers - gates} combinational; {len(leaves)} nets from the release\n")
        # Registers and clock gates keep their names, which equivalence and the scan chains
        # follow. Synthesis numbers its other cells, so those take a prefix.
        for name in sorted(cone):
            master, pins = changed[name]
            specs = " ".join(f"{pin} {net_spec(net)}" for pin, net in sorted(pins.items()))
            placed_name = name if SEQUENTIAL.match(master) else f"eco_{name}"
            tcl.write(f"eco_cell {{{placed_name}}} {master} {{{specs}}}\n")
    print(f"eco_cones: {len(cone)} cells ({registers} registers, {gates} clock gates), "
          f"{len(leaves)} nets from the release, written to {arguments.output}")


if __name__ == "__main__":
    main()
