#!/usr/bin/env python3
"""Nets whose extracted resistor network leaves a pin unconnected"""

import argparse
import collections
import sys


def read_nets(path):
    names = {}
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            if section == "names" and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1]
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*D_NET":
                if net is not None:
                    raise ValueError(f"line {number}: *D_NET inside {net['name']}")
                net = {"name": names.get(words[1], words[1]), "pins": [], "edges": [], "line": number}
                section = None
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                yield net
                net = None
                section = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                net["pins"].append(words[1])
            elif section == "*RES":
                if len(words) < 4:
                    raise ValueError(f"line {number}: resistor without two nodes and a value")
                net["edges"].append((words[1], words[2]))
    if net is not None:
        raise ValueError(f"net {net['name']} from line {net['line']} has no *END")


def isolated_pins(net):
    if len(net["pins"]) < 2 or not net["edges"]:
        return []
    links = collections.defaultdict(set)
    for a, b in net["edges"]:
        links[a].add(b)
        links[b].add(a)
    start = net["pins"][0]
    seen = {start}
    stack = [start]
    while stack:
        node = stack.pop()
        for other in links[node]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return [pin for pin in net["pins"] if pin not in seen]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--list", help="file to write the names of the split nets to")
    args = parser.parse_args()

    print(f"spef_opens: reading {args.spef}", flush=True)
    split = []
    count = 0
    try:
        for net in read_nets(args.spef):
            count += 1
            pins = isolated_pins(net)
            if pins:
                split.append(net["name"])
                print(f"spef_opens: {net['name']} leaves {len(pins)} of {len(net['pins'])} pins apart, "
                      f"first {pins[0]}")
    except (OSError, ValueError) as error:
        print(f"spef_opens: FAIL, {error}")
        return 1
    if count == 0:
        print(f"spef_opens: FAIL, no net in {args.spef}")
        return 1
    if args.list:
        with open(args.list, "w") as out:
            out.write("".join(name + "\n" for name in split))
    if split:
        print(f"spef_opens: FAIL, {len(split)} of {count} nets split")
        return 1
    print(f"spef_opens: PASS, {count} nets joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
