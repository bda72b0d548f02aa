# Placed layout picture

import struct
import sys
import zlib

import numpy
import odb

WIDTH = 1600
COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "soft": (250, 215, 215),
    "strip": (250, 240, 190),
    "macro": (120, 120, 130),
    "logic": (90, 170, 90),
    "flop": (50, 90, 200),
    "buffer": (235, 140, 40),
    "gate": (200, 40, 160),
    "pin": (220, 0, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(database, out_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    image = numpy.zeros((height, WIDTH, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    def fill(box, colour, minimum=1):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + minimum, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + minimum, int((die.yMax() - box.yMin()) * scale))
        image[max(y0, 0):min(y1, height), max(x0, 0):min(x1, WIDTH)] = COLOURS[colour]

    # Core, channels and pin-edge strips
    fill(block.getCoreArea(), "core")
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), "soft" if blockage.isSoft() else "strip")

    # Cells by kind, macros on top
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if name.startswith("sg13g2_sdf"):
            kind = "flop"
        elif name.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            kind = "buffer"
        elif "lgcp" in name:
            kind = "gate"
        else:
            kind = "logic"
        fill(inst.getBBox(), kind)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), "macro")

    # Signal pins, enlarged to be seen
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                fill(shape, "pin", minimum=3)

    write_png(out_path, image)
    print(f"wrote {out_path} ({WIDTH} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
