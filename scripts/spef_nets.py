#!/usr/bin/env python3
"""Nets whose extracted resistor network leaves pins apart.

Each *D_NET of the SPEF is read with its pins (*CONN) and resistors (*RES). A net whose pins do not
all lie on one connected network of its resistors is split: its extraction, and every view and
timing run that reads it, treats part of the net as floating. A detailed route can hold such a net
while its metal is joined, when a via stands inside a straight segment of the same net rather than
at one of its points, which the extraction's ordering of the wire does not join.

usage: spef_nets.py SPEF [--list FILE]

Prints the split nets and ends with SPEF NETS PASS or SPEF NETS FAIL; exit 1 on any split net, on a
net with two or more pins and no *RES section, or on a file that holds no net. With --list, the
names of those nets are written to FILE, one a line, and the exit is 0 unless the file holds no
net, so that the flow can route them again.
"""

import argparse
import sys


def find(parent, node):
    parent.setdefault(node, node)
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def read(path):
    """Yield (net name, pins, resistor edges, sections seen) for each *D_NET."""
    names = {}
    in_map = False
    net = None
    pins, edges, seen = [], [], set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins, edges, seen, section = [], [], set(), None
            elif net is None:
                continue
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.split()[0]
                seen.add(section)
            elif line.startswith("*END"):
                yield names.get(net, net), pins, edges, seen
                net = None
            elif section == "*CONN" and line.startswith(("*I", "*P")):
                pins.append(line.split()[1])
            elif section == "*RES":
                fields = line.split()
                if len(fields) >= 4:
                    edges.append((fields[1], fields[2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("--list")
    args = parser.parse_args()

    count = 0
    split = []
    incomplete = []
    for name, pins, edges, seen in read(args.spef):
        count += 1
        if len(pins) < 2:
            continue
        if "*CONN" not in seen or "*RES" not in seen:
            incomplete.append(name)
            continue
        parent = {}
        for a, b in edges:
            root_a, root_b = find(parent, a), find(parent, b)
            if root_a != root_b:
                parent[root_a] = root_b
        if len({find(parent, pin) for pin in pins}) > 1:
            split.append(name)

    for name in split:
        print(f"split: {name}")
    for name in incomplete:
        print(f"no *CONN or *RES section: {name}")
    print(f"{args.spef}: {count} nets, {len(split)} split, {len(incomplete)} without resistors")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(f"{name}\n" for name in split + incomplete))
        return 0 if count else 1
    failed = count == 0 or split or incomplete
    print("SPEF NETS FAIL" if failed else "SPEF NETS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
