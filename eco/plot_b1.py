#!/usr/bin/env python3
"""Picture of the B1 change: spare clusters, the spares used and the rerouted nets."""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy

COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "macro": (120, 120, 130),
    "spare": (80, 130, 220),
    "used": (220, 0, 0),
    "wire": (240, 140, 0),
}
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('changes', help="the B1 ECO's change report")
    parser.add_argument('wires', help='the output of eco/b1_wires.py')
    parser.add_argument('png')
    parser.add_argument('--width', type=int, default=1600)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    with open(args.changes) as handle:
        used = set(re.findall(r'^spare \S+\s+\S+\s+(\S+) at', handle.read(), re.M))
    with open(args.wires) as handle:
        rerouted = set(re.findall(r'^  (\S+)\s+[0-9.]+ um ->', handle.read(), re.M))
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) for value in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    if not used or not rerouted:
        print('plot_b1: FAIL, no spares used or no rerouted nets in the reports')
        return 1

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["core"]

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int(x0 * scale) - grow)
        right = min(args.width, int(x1 * scale) + 1 + grow)
        top = max(0, height - int(y1 * scale) - 1 - grow)
        bottom = min(height, height - int(y0 * scale) + grow)
        image[top:bottom, left:right] = COLOURS[colour]

    # Macros and spare cells
    sizes = {}
    for master in set(re.findall(r'- \S+ (RM_IHPSG13\w+) ', text)):
        with open('%s/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%s.lef' % (os.environ['PDK_ROOT'], master)) as handle:
            sizes[master] = [float(value) for value in re.search(r'SIZE (\S+) BY (\S+)', handle.read()).groups()]
    components = re.search(r'\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS', text, re.S).group(1)
    spares = []
    for name, master, x, y in re.findall(r'- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)', components):
        if master.startswith('RM_IHPSG13'):
            width, depth = sizes[master]
            fill(int(x), int(y), int(x) + width * units, int(y) + depth * units, "macro")
        elif name.startswith('spare_'):
            spares.append((name, int(x), int(y)))
    for name, x, y in spares:
        fill(x, y, x, y, "spare", 1)

    # Wires of the rerouted nets
    nets = re.search(r'\nNETS \d+ ;\n(.*?)\nEND NETS', text, re.S).group(1)
    for entry in nets.split(';'):
        entry = entry.strip()
        if not entry.startswith('- ') or entry[2:].split(None, 1)[0] not in rerouted:
            continue
        for statement in re.split(r'\+ ROUTED|\bNEW\b', entry)[1:]:
            x = y = None
            for px, py in POINT.findall(statement.split('+', 1)[0]):
                nx = x if px == '*' else int(px)
                ny = y if py == '*' else int(py)
                if x is not None:
                    fill(min(x, nx), min(y, ny), max(x, nx), max(y, ny), "wire")
                x, y = nx, ny

    for name, x, y in spares:
        if name in used:
            fill(x, y, x, y, "used", 3)
    write_png(args.png, image)
    print('plot_b1: %d spares, %d used, %d nets drawn, wrote %s' % (len(spares), len(used), len(rerouted), args.png))
    return 0


if __name__ == '__main__':
    sys.exit(main())
