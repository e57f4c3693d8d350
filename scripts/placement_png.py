#!/usr/bin/env python3
import re
import struct
import sys
import zlib
from pathlib import Path

from floorplan_report import ReportError, read_placement

# Colour by the unit that floorplan_report.py gives each cell.
COLOURS = {
    "u_median": (220, 60, 50),
    "u_window": (240, 170, 30),
    "u_check": (60, 150, 220),
    "u_ingest": (60, 150, 220),
    "u_sequencer": (150, 90, 200),
    "u_link_rx": (40, 170, 90),
    "u_link_tx": (20, 110, 60),
    "u_ctrl": (120, 120, 120),
    "u_cfg_apply": (120, 120, 120),
    "u_clock_reset": (0, 0, 0),
}
OTHER = (180, 120, 200)
SCALE = 4


def unit_of(leaf):
    for part in re.split(r"[. ]", leaf):
        if part in COLOURS:
            return part
    return None


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED_JSON OUT_PNG")
    try:
        placement = read_placement(Path(sys.argv[1]))
    except ReportError as error:
        sys.exit("placement_png: " + str(error))
    tiles = {}
    for cell in placement["cells"]:
        where = (cell["x"], cell["y"])
        unit = unit_of(cell["unit"])
        tiles.setdefault(where, {}).setdefault(unit, 0)
        tiles[where][unit] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells in " + sys.argv[1])

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for (x, y), units in tiles.items():
        unit = max(units, key=units.get)
        colour = COLOURS.get(unit, OTHER)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(sys.argv[2], width, height, pixels)


if __name__ == "__main__":
    main()
