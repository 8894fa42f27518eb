#!/usr/bin/env python3
"""Nets whose extracted wiring falls apart.

Reads a SPEF file from the flow's extraction (flow/extract.tcl) and lists each net of two or more pins whose
resistor network does not join all its pins: two or more groups of resistors, or a pin that no resistor reaches. The
routed shapes of such a net can still touch (DRC and LVS read shapes) while the extraction's ordering of the wire
into trees leaves a piece apart; timing on the net is then partial. The wire repair stage (flow/split_nets.tcl)
writes the listed nets' wires again.

Usage: split_nets.py SPEF [--none]
Writes the names, one a line, to standard output. With --none it exits with status 1 when it finds any, so that a
stage fails when the repair left one behind. A SPEF without a single D_NET section fails, as does an unparsed
resistor line.
"""
import sys


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def split_nets(path):
    names = {}
    found = []
    nets = 0
    net = None
    section = None
    pins = []
    parent = {}

    def close():
        if net is None or len(pins) < 2:
            return
        roots = set()
        for pin in pins:
            roots.add(find(parent, pin) if pin in parent else ("alone", pin))
        if len(roots) > 1:
            found.append(names.get(net, net))

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                close()
                net = line.split()[1]
                nets += 1
                section = None
                pins = []
                parent = {}
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                close()
                net = None
                section = None
            elif net is None:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
            elif section == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                pins.append(line.split()[1])
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"split_nets: {path}:{number}: resistor line not understood: {line.strip()}")
                for node in fields[1:3]:
                    parent.setdefault(node, node)
                a, b = find(parent, fields[1]), find(parent, fields[2])
                if a != b:
                    parent[a] = b
    if nets == 0:
        raise SystemExit(f"split_nets: {path}: no D_NET section")
    return nets, found


def main():
    args = sys.argv[1:]
    none = "--none" in args
    files = [arg for arg in args if arg != "--none"]
    if len(files) != 1:
        raise SystemExit(__doc__)
    nets, found = split_nets(files[0])
    for name in found:
        print(name)
    print(f"split_nets: {len(found)} of {nets} nets fall apart in {files[0]}", file=sys.stderr)
    if none and found:
        print("FAIL split_nets: nets fall apart", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
