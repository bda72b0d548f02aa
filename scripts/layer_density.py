#!/usr/bin/env python3
"""Layer density of a block's GDS against the kit's global density rules."""

import argparse
import sys

import klayout.db as kdb

# Drawing layers with the kit's global minimum and maximum density (percent)
LAYERS = [
    ("Activ", 1, 0, 35, 55),
    ("GatPoly", 5, 0, 15, None),
    ("Metal1", 8, 0, 35, 60),
    ("Metal2", 10, 0, 35, 60),
    ("Metal3", 30, 0, 35, 60),
    ("Metal4", 50, 0, 35, 60),
    ("Metal5", 67, 0, 35, 60),
    ("TopMetal1", 126, 0, 25, 70),
    ("TopMetal2", 134, 0, 25, 70),
]
FILL_DATATYPES = (22, 23)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only one")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"layer_density: cannot read {args.gds}: {error}")
        return 1
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        print(f"layer_density: expected one top cell, found {[cell.name for cell in tops]}")
        return 1
    top = tops[0]
    box = top.dbbox()
    area = box.width() * box.height()
    print(f"layer_density: {top.name}, {box.width():.2f} x {box.height():.2f} um, {area:,.0f} um2")

    # Report fill and no-fill shapes already in the layout
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype in FILL_DATATYPES and not kdb.Region(top.begin_shapes_rec(index)).is_empty():
            print(f"layer_density: shapes on {info.layer}/{info.datatype} (fill or no-fill marker)")

    print(f"{'layer':<10} {'density':>8} {'rule':>10}  verdict")
    for name, layer, datatype, low, high in LAYERS:
        index = layout.find_layer(layer, datatype)
        covered = 0.0
        if index is not None:
            region = kdb.Region(top.begin_shapes_rec(index))
            covered = region.merged().area() * layout.dbu * layout.dbu
        density = 100.0 * covered / area
        rule = f"{low}-{high}%" if high else f">= {low}%"
        verdict = "within" if density >= low and (high is None or density <= high) else "outside"
        print(f"{name:<10} {density:7.1f}% {rule:>10}  {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
