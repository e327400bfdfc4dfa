import struct
import sys
import zlib

import odb

SCALE = 2.0

# unit colours by instance name prefix, first match wins
UNITS = [
    ("g_lane", (70, 150, 220)),
    ("g_port", (90, 190, 120)),
    ("u_import_crossbar", (230, 160, 60)),
    ("u_register_file", (200, 90, 200)),
    ("u_completion_tracker", (220, 220, 80)),
    ("u_pair_scheduler", (230, 80, 80)),
]
MACRO = (40, 40, 140)
OTHER = (150, 150, 150)
BACKGROUND = (255, 255, 255)
BLOCKAGE = (255, 225, 225)


def colour_of(inst):
    if inst.getMaster().isBlock():
        return MACRO
    name = inst.getName()
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(database_path, png_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / unit * SCALE) + 1
    height = int(die.dy() / unit * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) / unit * SCALE)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / unit * SCALE))
        y0 = int((box.yMin() - die.yMin()) / unit * SCALE)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / unit * SCALE))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for blockage in block.getBlockages():
        fill(blockage.getBBox(), BLOCKAGE)

    # physical-only cells (taps, fill) stay out of the picture
    for inst in block.getInsts():
        if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "CORE_ANTENNACELL"):
            continue
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        fill(inst.getBBox(), colour_of(inst))

    write_png(png_path, width, height, pixels)
    print(f"layout picture: {png_path}, {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
