#!/usr/bin/env python3
"""Distance from the logic to the nearest spare cell of each kind"""

import argparse
import os
import re
import sys

import numpy as np

from eco_changes import DefError, read_def

# Largest Manhattan distance from a logic cell to the nearest spare of a kind
# The spare grid of 180 by 125 um leaves no logic cell of B more than 182 um
# from a grid point. A cluster's centre may lie 25 um off its point, and its
# cells lie within about 20 um of the centre.
DISTANCE_LIMIT_UM = 225.0

LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SETTINGS = "eco/settings.mk"
SPARE = re.compile(r"^spare_")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|tie|antenna)|tap")
TIES = ["sg13g2_tielo", "sg13g2_tiehi"]


def read_sizes(path):
    sizes = {}
    macro = None
    try:
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    if not sizes:
        raise DefError(f"{path}: no MACRO with a SIZE")
    return sizes


def read_mix(path):
    try:
        with open(path) as source:
            for line in source:
                found = re.match(r"^export\s+SPARE_CELLS\s*=\s*(.*?)\s*$", line)
                if found:
                    return sorted(set(found.group(1).split()) | set(TIES))
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    raise DefError(f"{path}: no SPARE_CELLS")


def centre(component, size, units):
    x, y = component["location"]
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF of the stepping")
    parser.add_argument("--lef", default=os.path.expandvars(LEF), help="standard-cell LEF for the cell sizes")
    parser.add_argument("--settings", default=SETTINGS, help="ECO settings that give the spare mix")
    parser.add_argument("--limit", type=float, default=DISTANCE_LIMIT_UM, help="largest distance, um")
    args = parser.parse_args()

    # Read the layout and the cell sizes
    print(f"spare_distance: reading {args.def_file}", flush=True)
    try:
        sizes = read_sizes(args.lef)
        kinds = read_mix(args.settings)
        units, components = read_def(args.def_file)
    except DefError as error:
        print(f"spare_distance: FAIL, {error}")
        return 1

    # Sort the placed cells into logic and spares
    # Macros are neither, and fill, ties and diodes are no logic.
    logic = []
    spares = {kind: [] for kind in kinds}
    unknown = set()
    for name, component in components.items():
        master = component["master"]
        if component["location"] is None:
            continue
        if master not in sizes:
            if not master.startswith("RM_IHPSG13_"):
                unknown.add(master)
            continue
        point = centre(component, sizes[master], units)
        if SPARE.match(name):
            spares.setdefault(master, []).append(point)
        elif not NOT_LOGIC.search(master):
            logic.append((point, name))
    if unknown:
        print(f"spare_distance: FAIL, no size in {args.lef} for {', '.join(sorted(unknown))}")
        return 1
    print(f"spare_distance: {len(logic)} logic cells, "
          f"{sum(len(points) for points in spares.values())} spare cells of {len(spares)} kinds")
    if not logic:
        print("spare_distance: FAIL, no logic cell in the layout")
        return 1

    # Measure each kind
    logic_points = np.array([point for point, _ in logic])
    failures = []
    print(f"spare_distance: {'kind':24} {'count':>5}  largest distance  from")
    for kind in sorted(spares):
        points = spares[kind]
        if not points:
            failures.append(f"no spare {kind}")
            print(f"spare_distance: {kind:24} {0:5}  none")
            continue
        spare_points = np.array(points)
        nearest = np.full(len(logic_points), np.inf)
        for start in range(0, len(spare_points), 64):
            block = spare_points[start:start + 64]
            distance = np.abs(logic_points[:, None, :] - block[None, :, :]).sum(axis=2)
            nearest = np.minimum(nearest, distance.min(axis=1))
        worst = int(np.argmax(nearest))
        x, y = logic_points[worst]
        print(f"spare_distance: {kind:24} {len(points):5}  {nearest[worst]:8.1f} um       "
              f"{logic[worst][1]} at {x:.1f} {y:.1f}")
        if nearest[worst] > args.limit:
            failures.append(f"{kind} {nearest[worst]:.1f} um from {logic[worst][1]}, over the limit of "
                            f"{args.limit:.1f} um")
    for failure in failures:
        print(f"spare_distance: FAIL, {failure}")
    if failures:
        return 1
    print(f"spare_distance: PASS, every logic cell within {args.limit:.1f} um of a spare of each kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
