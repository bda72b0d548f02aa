#!/usr/bin/env python3
"""GDS against its DEF"""

import collections
import re
import sys

import klayout.db as kdb


def def_counts(path):
    """Components by master and via uses by name, from the DEF."""
    components = collections.Counter()
    vias = collections.Counter()
    section = None
    with open(path) as handle:
        text = handle.read()

    # Count components and via uses section by section
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if not statement and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES"):
            section = words[0]
            continue
        if not statement and words[0] == "END":
            section = None
            continue
        statement.extend(words)
        if not line.rstrip().endswith(";"):
            continue
        words, statement = statement, []
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            components[words[2]] += 1
        elif section in ("NETS", "SPECIALNETS"):
            for match in re.finditer(r"\)\s+([A-Za-z_][\w$]*)", " ".join(words)):
                name = match.group(1)
                if name not in ("NEW", "RECT", "MASK", "SHAPE", "STYLE", "USE", "ROUTED", "FIXED", "COVER"):
                    vias[name] += 1
    return components, vias


def gds_counts(path, top_name):
    """Instances in the top cell by cell name, arrays expanded."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        return None, layout
    counts = collections.Counter()
    for instance in top.each_inst():
        array = instance.cell_inst
        counts[layout.cell_name(instance.cell_index)] += array.size() if array.is_regular_array() else 1
    return counts, layout


def main():
    gds_path, def_path = sys.argv[1], sys.argv[2]
    top_name = "lacewing_mctx"
    failures = []

    print(f"gds check: reading {def_path}")
    components, vias = def_counts(def_path)
    print(f"gds check: reading {gds_path}")
    instances, layout = gds_counts(gds_path, top_name)
    if instances is None:
        print(f"gds check: FAIL, no top cell {top_name}")
        return 1

    # Compare the placed cells
    for master, count in sorted(components.items()):
        if instances.get(master, 0) != count:
            failures.append(f"cell {master}: {count} in the DEF, {instances.get(master, 0)} in the GDS")
    print(f"gds check: {sum(components.values())} components in the DEF, "
          f"{sum(instances[name] for name in components)} of their cells in the GDS")

    # Compare the vias, which the reader turns into cells named after them
    via_instances = collections.Counter()
    for name, count in instances.items():
        if name in components:
            continue
        via_instances[re.sub(r"^VIA_", "", name)] += count
    gds_vias = sum(via_instances.values())
    def_vias = sum(vias.values())
    print(f"gds check: {def_vias} via uses in the DEF, {gds_vias} via instances in the GDS")
    if def_vias == 0:
        failures.append("the DEF has no routed vias")
    missing = [name for name in vias if via_instances.get(name, 0) == 0]
    if missing:
        failures.append(f"{len(missing)} via kinds of the DEF are not in the GDS, for example {missing[0]}")
    if gds_vias < def_vias:
        failures.append(f"the GDS has {def_vias - gds_vias} fewer vias than the DEF")

    # Every macro and cell needs its own layout
    for master in components:
        index = layout.cell_by_name(master) if layout.has_cell(master) else None
        if index is None or layout.cell(index).is_empty():
            failures.append(f"cell {master} has no layout")

    for failure in failures[:20]:
        print(f"gds check: {failure}")
    print("gds check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
