#!/usr/bin/env python3
"""Draw a placed or routed database as a PNG: standard cells coloured by unit, macros, keep-out and pins.

Run with `openroad -python scripts/layout_picture.py DATABASE PNG`.
"""

import struct
import sys
import zlib

import odb

UNIT_COLOURS = {
    "u_guest": (230, 159, 0),
    "u_fetch": (86, 180, 233),
    "u_cmdbuf": (0, 158, 115),
    "u_dispatch": (240, 228, 66),
    "u_decode_0": (204, 121, 167),
    "u_decode_1": (204, 121, 167),
    "u_lookup": (213, 94, 0),
    "u_retire": (0, 114, 178),
    "u_trap": (170, 68, 153),
    "u_ringtab": (136, 204, 238),
    "u_regring": (153, 153, 51),
}
OTHER = (110, 110, 110)
FILL = (40, 40, 52)
FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")
MACRO = (235, 235, 235)
MACRO_EDGE = (40, 40, 40)
KEEP_OUT = (120, 0, 0)
PIN = (255, 255, 255)
BACKGROUND = (16, 16, 24)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    database_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def fill(box, colour, edge=None):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((box.yMin() - die.yMin()) * scale))
        y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
        for y in range(y0, y1 + 1):
            row = pixels[height - 1 - y]
            for x in range(x0, x1 + 1):
                on_edge = edge and (x in (x0, x1) or y in (y0, y1))
                row[3 * x:3 * x + 3] = bytes(edge if on_edge else colour)

    # KEEP-OUT AND BLOCKAGES
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            fill(blockage.getBBox(), KEEP_OUT)

    # CELLS BY UNIT
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getName().startswith(FILL_MASTERS):
            fill(inst.getBBox(), FILL)
            continue
        unit = inst.getName().split("/")[0]
        fill(inst.getBBox(), UNIT_COLOURS.get(unit, OTHER))

    # MACROS
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO, MACRO_EDGE)

    # PINS
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(box, PIN)

    write_png(png_path, width, height, pixels)
    print(f"layout_picture: {png_path} ({width} x {height}) from {database_path}")


main()
