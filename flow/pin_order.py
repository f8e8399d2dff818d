#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_order.py
# Pin order of the block for its neighbours
# ------------------------------------------------------------------------------
"""Write every pin of a DEF as CSV: name, direction, edge, layer and the
centre of its shape in microns, edge by edge and in order along each edge
(west and east from south to north, south and north from west to east).
Supply pins on M9 span the die and are given as edge "top".

Usage: pin_order.py FINAL.def > fdxec_pins.csv

Exits 1 when the DEF has no pins or a signal pin lies off the die edge, and
2 on a missing input.
"""
import csv
import re
import sys
from pathlib import Path

EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3, "top": 4}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"pin_order: missing input {path}", file=sys.stderr)
        return 2
    text = path.read_text()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        print("pin_order: no PINS section", file=sys.stderr)
        return 1
    rows = []
    faults = []
    for block in re.split(r"\n\s*-\s+", "\n" + pins.group(1))[1:]:
        name = block.split()[0]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", block).group(1)
        layer, x0, y0, x1, y1 = re.search(
            r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block).groups()
        px, py = (int(v) for v in re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block).groups())
        x = px + (int(x0) + int(x1)) / 2
        y = py + (int(y0) + int(y1)) / 2
        if "USE POWER" in block or "USE GROUND" in block:
            edge = "top"
        elif abs(x - die[0]) < 200:
            edge = "west"
        elif abs(x - die[2]) < 200:
            edge = "east"
        elif abs(y - die[1]) < 200:
            edge = "south"
        elif abs(y - die[3]) < 200:
            edge = "north"
        else:
            faults.append(name)
            continue
        along = y if edge in ("west", "east") else x
        rows.append((EDGE_ORDER[edge], along, name, direction.lower(), edge, layer, x / dbu, y / dbu))
    if not rows or faults:
        print(f"pin_order: pins off the die edge: {' '.join(faults[:10])}" if faults else "pin_order: no pins",
              file=sys.stderr)
        return 1
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
    for _, _, name, direction, edge, layer, x, y in sorted(rows):
        writer.writerow([name, direction, edge, layer, f"{x:.3f}", f"{y:.3f}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
