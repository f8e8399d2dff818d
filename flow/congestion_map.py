#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py
# Picture of cell density and global-route overflow
# ------------------------------------------------------------------------------
"""Draw a PNG of a placed DEF: cell area per bin in grey, SRAMs in blue, and
the gcell edges of a global-route congestion report in red.

Usage: congestion_map.py PLACED.def CONGESTION.rpt OUT.png [BIN_UM]

Each pixel is one bin (default 1 um). Prints the bins with the most overflow
and the cell density around them.
"""
import os
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

SRAM = "fakeram7_2048x39"
SRAM_SIZE = (20.33, 166.6)


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def cell_sizes():
    """Width and height of every cell of the kit's LEFs."""
    sizes = {}
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    for lef in lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"):
        for name, w, h in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S):
            sizes[name] = (float(w), float(h))
    if not sizes:
        sys.exit("congestion_map: no cell LEF found")
    return sizes


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    def_path, report_path, out = sys.argv[1:4]
    step = float(sys.argv[4]) if len(sys.argv) == 5 else 1.0
    text = Path(def_path).read_text()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
    width = int(die[2] / step) + 1
    height = int(die[3] / step) + 1

    sizes = cell_sizes()
    area = Counter()
    srams = []
    comps = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", comps):
        x, y = int(x) / dbu, int(y) / dbu
        if master == SRAM:
            srams.append((x, y))
            continue
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
            continue
        w, h = sizes[master]
        area[(int(x / step), int(y / step))] += w * h

    overflow = Counter()
    if Path(report_path).is_file():
        report = Path(report_path).read_text()
        for x0, y0, x1, y1 in re.findall(
                r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)", report):
            cx = (float(x0) + float(x1)) / 2
            cy = (float(y0) + float(y1)) / 2
            overflow[(int(cx / step), int(cy / step))] += 1

    pixels = bytearray(width * height * 3)
    for (i, j), value in area.items():
        if 0 <= i < width and 0 <= j < height:
            shade = min(255, int(255 * value / (step * step)))
            k = ((height - 1 - j) * width + i) * 3
            pixels[k:k + 3] = bytes((shade, shade, shade))
    for x, y in srams:
        for i in range(int(x / step), int((x + SRAM_SIZE[0]) / step)):
            for j in range(int(y / step), int((y + SRAM_SIZE[1]) / step)):
                if 0 <= i < width and 0 <= j < height:
                    k = ((height - 1 - j) * width + i) * 3
                    pixels[k:k + 3] = bytes((30, 40, 110))
    for (i, j) in overflow:
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                a, b = i + di, j + dj
                if 0 <= a < width and 0 <= b < height:
                    k = ((height - 1 - b) * width + a) * 3
                    pixels[k:k + 3] = bytes((255, 30, 30))
    png(out, width, height, pixels)

    print(f"{sum(overflow.values())} overflow edges in {len(overflow)} bins of {step} um")
    for (i, j), count in overflow.most_common(10):
        near = sum(area[(i + di, j + dj)] for di in range(-2, 3) for dj in range(-2, 3))
        print(f"  ({i * step:7.1f}, {j * step:7.1f}) um: {count} edges, cell density {near / (25 * step * step):.0%}")


if __name__ == "__main__":
    main()
