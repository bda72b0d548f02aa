#!/usr/bin/env python3
"""Picture of the clock tree of a routed block, drawn from its DEF."""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "background": (255, 255, 255),
    "core": (238, 238, 238),
    "macro": (150, 150, 160),
    "sg13g2_buf_1": (120, 200, 120),
    "sg13g2_buf_2": (40, 160, 60),
    "sg13g2_buf_4": (40, 110, 220),
    "sg13g2_buf_8": (230, 140, 0),
    "sg13g2_buf_16": (220, 0, 0),
    "other": (120, 0, 160),
}
DRIVER_PINS = {"X", "GCLK", "Y"}
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.M)
NET = re.compile(r'^\s*-\s+(\S+)\s+(.*?);', re.M | re.S)
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def section(text, name):
    match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Read the placed cells and the clock nets
    print(f"plot_clock: reading {args.def_file}", flush=True)
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        die = [int(value) for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
        components = section(text, "COMPONENTS")
        nets = section(text, "NETS")
    except (OSError, AttributeError, ValueError) as error:
        print(f"plot_clock: FAIL, {error}")
        return 1
    cells = {name: (master, int(x), int(y)) for name, master, x, y in COMPONENT.findall(components)}
    clock_nets = [(name, body) for name, body in NET.findall(nets) if "+ USE CLOCK" in body]
    if not cells or not clock_nets:
        print("plot_clock: FAIL, no placed cells or no clock nets in the DEF")
        return 1

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    macro_sizes = {}

    def pixel(x, y):
        return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)

    # Draw the macros
    for master, x, y in cells.values():
        if master.startswith("RM_IHPSG13"):
            if master not in macro_sizes:
                lef = os.path.expandvars(f"$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{master}.lef")
                try:
                    with open(lef) as handle:
                        size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)', handle.read(), re.M)
                    macro_sizes[master] = (float(size.group(1)), float(size.group(2)))
                except (OSError, AttributeError):
                    print(f"plot_clock: FAIL, no size for {master} in {lef}")
                    return 1
            width, depth = macro_sizes[master]
            x0, y1 = pixel(x, y)
            x1, y0 = pixel(x + width * units, y + depth * units)
            image[max(y0, 0):y1, x0:x1] = COLOURS["macro"]

    # Draw each clock net as a star from its driver, coloured by the driver's size
    counts = {}
    for name, body in clock_nets:
        driver = None
        loads = []
        for instance, pin in CONNECTION.findall(body):
            if instance == "PIN" or instance not in cells:
                continue
            point = cells[instance][1:]
            if pin in DRIVER_PINS:
                driver = (cells[instance][0], point)
            else:
                loads.append(point)
        if driver is None:
            continue
        master, (dx, dy) = driver
        colour = COLOURS.get(master, COLOURS["other"])
        counts[master] = counts.get(master, 0) + 1
        x0, y0 = pixel(dx, dy)
        for lx, ly in loads:
            x1, y1 = pixel(lx, ly)
            steps = max(abs(x1 - x0), abs(y1 - y0), 1)
            for step in range(steps + 1):
                px = x0 + (x1 - x0) * step // steps
                py = y0 + (y1 - y0) * step // steps
                if 0 <= px < args.width and 0 <= py < height:
                    image[py, px] = colour
        image[max(y0 - 1, 0):y0 + 2, max(x0 - 1, 0):x0 + 2] = colour

    write_png(args.png, image)
    print("plot_clock: drivers drawn by master, " + ", ".join(f"{master} {count}"
                                                            for master, count in sorted(counts.items())))
    print(f"plot_clock: wrote {args.png}, {args.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
