#!/usr/bin/env python3
"""ECO changes between two placed DEFs"""

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r'"[^"]*"|;|(?:\\.|[^\s;\\])+')
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SKIPPED_KEYWORDS = {"EEQMASTER", "GENERATE", "SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO",
                    "MASKSHIFT", "PROPERTY"}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")
FROZEN = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13_)")


class DefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_component(tokens, path):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"{path}: cannot parse component {' '.join(tokens[:6])}")
    name, master = unescape(tokens[1]), tokens[2]
    status, location, orient = "UNPLACED", None, None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{path}: cannot parse component {name} at '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            point = tokens[index:index + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                raise DefError(f"{path}: cannot parse the location of component {name}")
            try:
                location = (int(point[1]), int(point[2]))
            except ValueError:
                raise DefError(f"{path}: cannot parse the location of component {name}") from None
            status, orient = keyword, point[4]
            index += 5
        elif keyword == "UNPLACED":
            status = keyword
        elif keyword in SKIPPED_KEYWORDS:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise DefError(f"{path}: unknown keyword {keyword} in component {name}")
    return name, {"master": master, "status": status, "location": location, "orient": orient}


def read_def(path):
    units = None
    declared = None
    section = []
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if declared is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "COMPONENTS":
                        declared = int(words[1])
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                else:
                    section.append(line)
            else:
                raise DefError(f"{path}: no complete COMPONENTS section")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    except (ValueError, IndexError):
        raise DefError(f"{path}: cannot parse the UNITS or COMPONENTS line") from None
    if not units:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")

    # Split the section into statements
    # A component can span lines and a name can hold escaped characters, so the
    # section is split on unescaped semicolons rather than on lines.
    components = {}
    statement = []
    for token in TOKEN.findall("".join(section)):
        if token != ";":
            statement.append(token)
            continue
        name, component = parse_component(statement, path)
        if name in components:
            raise DefError(f"{path}: component {name} appears twice")
        components[name] = component
        statement = []
    if statement:
        raise DefError(f"{path}: component {' '.join(statement[:2])} has no closing semicolon")
    if len(components) != declared:
        raise DefError(f"{path}: {len(components)} components parsed, {declared} declared")
    return units, components


def plural(count, noun, nouns=None):
    return f"{count} {noun if count == 1 else nouns or noun + 's'}"


def counted(components):
    return {name: component for name, component in components.items()
            if not PHYSICAL.match(component["master"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a_def", help="DEF of the stepping that the ECO starts from")
    parser.add_argument("b_def", help="DEF after the ECO")
    parser.add_argument("--change-limit", type=float, default=3.0,
                        help="added and resized instances, percent of A's count")
    parser.add_argument("--move-limit", type=float, default=10.0, help="largest move of a cell, um")
    parser.add_argument("--worst", type=int, default=10, help="moves and changes to list")
    args = parser.parse_args()

    # Read both layouts
    layouts = {}
    for label, path in (("A", args.a_def), ("B", args.b_def)):
        print(f"eco_changes: reading {label} from {path}", flush=True)
        try:
            units, components = read_def(path)
        except DefError as error:
            print(f"eco_changes: FAIL, {error}")
            return 1
        kept = counted(components)
        print(f"eco_changes: {label} has {len(components)} components, {len(kept)} without fill and decap"
              f" ({units} units per um)")
        layouts[label] = (units, kept)
    a_units, a_cells = layouts["A"]
    b_units, b_cells = layouts["B"]
    if not a_cells:
        print("eco_changes: FAIL, A holds no cells besides fill and decap")
        return 1

    # Sort the instances into added, removed and resized
    added = sorted(set(b_cells) - set(a_cells))
    removed = sorted(set(a_cells) - set(b_cells))
    kept = sorted(set(a_cells) & set(b_cells))
    resized = [name for name in kept if a_cells[name]["master"] != b_cells[name]["master"]]
    print(f"eco_changes: {len(added)} added, {len(resized)} resized, {len(removed)} removed")
    for label, names, layout in (("added", added, b_cells), ("removed", removed, a_cells)):
        for master, count in Counter(layout[name]["master"] for name in names).most_common():
            print(f"eco_changes:   {label} {count} x {master}")
    for name in resized[:args.worst]:
        print(f"eco_changes:   resized {name} {a_cells[name]['master']} to {b_cells[name]['master']}")
    for name in removed[:args.worst]:
        print(f"eco_changes:   removed {name} ({a_cells[name]['master']})")

    # Measure the moves of the cells that stay
    # The distance is Manhattan (dx + dy), which is never less than the
    # straight-line distance.
    moves = []
    unplaced = []
    turned = []
    for name in kept:
        before, after = a_cells[name], b_cells[name]
        if before["location"] is None or after["location"] is None:
            if before["location"] != after["location"]:
                unplaced.append(name)
            continue
        dx = after["location"][0] / b_units - before["location"][0] / a_units
        dy = after["location"][1] / b_units - before["location"][1] / a_units
        if dx or dy:
            moves.append((abs(dx) + abs(dy), dx, dy, name))
        if before["orient"] != after["orient"]:
            turned.append(name)
    moves.sort(reverse=True)
    largest = moves[0][0] if moves else 0.0
    print(f"eco_changes: {plural(len(moves), 'cell')} moved, {len(turned)} turned, largest move {largest:.3f} um")
    for distance, dx, dy, name in moves[:args.worst]:
        print(f"eco_changes:   moved {distance:8.3f} um (dx {dx:+.3f}, dy {dy:+.3f}) {name}")

    # Hold the flops, clock gates and macros in place
    frozen = [name for name in kept if FROZEN.match(a_cells[name]["master"])
              and any(a_cells[name][key] != b_cells[name][key] for key in ("master", "location", "orient"))]
    for name in frozen[:args.worst]:
        print(f"eco_changes:   frozen cell changed {name} ({a_cells[name]['master']})")

    # Judge every rule before the verdict
    changed = len(added) + len(resized)
    share = 100.0 * changed / len(a_cells)
    allowed = args.change_limit * len(a_cells) / 100.0
    print(f"eco_changes: added and resized {changed} of {len(a_cells)}, {share:.2f}% "
          f"(limit {args.change_limit:.2f}%, {allowed:.1f} instances)")
    print(f"eco_changes: largest move {largest:.3f} um Manhattan (limit {args.move_limit:.3f} um)")
    failures = []
    if removed:
        failures.append(f"{plural(len(removed), 'instance')} removed, first {removed[0]}")
    if share > args.change_limit:
        failures.append(f"added and resized {share:.2f}% over the limit of {args.change_limit:.2f}%")
    if largest > args.move_limit:
        failures.append(f"move of {largest:.3f} um at {moves[0][3]} over the limit of {args.move_limit:.3f} um")
    if unplaced:
        failures.append(f"{plural(len(unplaced), 'cell')} placed in one layout only, first {unplaced[0]}")
    if frozen:
        failures.append(f"{plural(len(frozen), 'flop, clock gate or macro', 'flops, clock gates or macros')} "
                        f"changed, first {frozen[0]}")
    for failure in failures:
        print(f"eco_changes: FAIL, {failure}")
    if failures:
        return 1
    print(f"eco_changes: PASS, {changed} added and resized ({share:.2f}%, limit {args.change_limit:.2f}%), "
          f"no removal, largest move {largest:.3f} um (limit {args.move_limit:.3f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
