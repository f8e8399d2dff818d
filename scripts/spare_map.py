#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_map.py
# Map of the spare-cell groups as a PNG
# -----------------------------------------------------------------------------
"""Draw the die, the SRAMs, the registers and the spare cells of a DEF.

Usage: spare_map.py DEF --png OUT.png [--scale PIXELS_PER_UM]

Registers are grey dots, SRAMs dark grey boxes and spare cells red. Exits 1
when the DEF holds no spare cell, 2 when it cannot be read.
"""
import argparse
import re
import struct
import sys
import zlib
from functools import partial

import check_common

fail_input = partial(check_common.fail_input, "spare_map")
read_text = partial(check_common.read_text, "spare_map")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SRAM_SIZE = (20.33, 166.6)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0)
    args = parser.parse_args()

    text = read_text(args.def_file)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail_input(f"{args.def_file} has no units or die area")
    dbu = float(units.group(1))
    die_w, die_h = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    width, height = int(die_w * args.scale) + 1, int(die_h * args.scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = colour

    spares = registers = 0
    cells = []
    for line in text.splitlines():
        match = COMPONENT.match(line)
        if match:
            cells.append((match.group(1), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu))
    for name, master, x, y in cells:
        if master.startswith("fakeram"):
            paint(x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1], b"\x60\x60\x60")
    for name, master, x, y in cells:
        if re.match(r"^(SDFH|DFF)", master) and not name.startswith("spare_"):
            paint(x, y, x + 0.3, y + 0.3, b"\xb0\xb0\xb0")
            registers += 1
    for name, master, x, y in cells:
        if name.startswith("spare_"):
            paint(x - 0.6, y - 0.6, x + 1.2, y + 0.9, b"\xd0\x10\x10")
            spares += 1
    paint(0, 0, die_w, 0.4, b"\x00\x00\x00")
    paint(0, die_h - 0.4, die_w, die_h, b"\x00\x00\x00")
    paint(0, 0, 0.4, die_h, b"\x00\x00\x00")
    paint(die_w - 0.4, 0, die_w, die_h, b"\x00\x00\x00")
    write_png(args.png, width, height, pixels)
    print(f"spare_map: {spares} spare cells and {registers} registers drawn to {args.png}")
    if spares == 0:
        print(f"FAIL  no spare cells in {args.def_file}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
