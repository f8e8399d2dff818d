#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py
# Static drop map and split from the drop analysis
# -----------------------------------------------------------------------------
"""Draw a map of the static drop at every supply pin and split the drop into
its parts.

Usage: ir_map.py IR_DIR --png OUT.png [--nets VDD,VSS] [--supply 0.7]
                 [--scale-pct 3.0] [--macro REGEX] [--run NAME]

IR_DIR holds NET.voltage.csv (the voltage of each supply pin) and
NET.current.csv (the current of each resistor of the grid) for each net.
The stack feet are the V2 cuts of the current file. The drop at a cell pin is
split at the foot nearest to it on its own rail: the drop of the pins beside
that foot is taken as the strap and its stack, and the rest as the rail. Pins
of instances that match --macro are the SRAM pins.

Needs the klayout module (run with $PYTHON_EXE). Exit status: 0 drawn,
1 unparsed or empty input, 2 missing or unreadable input.
"""
import argparse
import bisect
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_common import fail_input

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
FOOT_WINDOW_UM = 0.6
BIN_UM = 1.0
PIXELS_PER_BIN = 2


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def rows_of(path, header):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail_input("ir_map", f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        try:
            first = next(reader)
        except StopIteration:
            raise ParseError(f"{path} is empty")
        except (csv.Error, UnicodeDecodeError) as error:
            raise ParseError(f"{path}: {error}")
        if [cell.strip() for cell in first] != header:
            raise ParseError(f"{path}: header {first} is not {header}")
        try:
            for number, row in enumerate(reader, start=2):
                if len(row) != len(header):
                    raise ParseError(f"{path}:{number}: {len(row)} fields, not {len(header)}")
                yield number, row
        except (csv.Error, UnicodeDecodeError) as error:
            raise ParseError(f"{path}: {error}")


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ParseError(f"{path}:{line}: '{text}' is not finite")
    return value


def read_pins(path):
    pins = []
    for line, row in rows_of(path, VOLTAGE_HEADER):
        instance, _, layer, x, y, volts = row
        pins.append((instance, layer, number(path, line, x), number(path, line, y), number(path, line, volts)))
    if not pins:
        raise ParseError(f"{path} holds no pin")
    return pins


def read_segments(path):
    """Stack feet as {y: sorted x} and the largest current of each via layer."""
    feet = defaultdict(list)
    vias = {}
    for line, row in rows_of(path, CURRENT_HEADER):
        low, x0, y0, high, x1, y1, amps = row
        x0, y0 = number(path, line, x0), number(path, line, y0)
        amps = abs(number(path, line, amps))
        if low == high:
            continue
        key = f"{low}-{high}"
        if key not in vias or amps > vias[key][0]:
            vias[key] = (amps, x0, y0)
        if (low, high) == ("M2", "M3"):
            feet[round(y0, 4)].append(x0)
    if not vias:
        raise ParseError(f"{path} holds no via")
    return {y: sorted(xs) for y, xs in feet.items()}, vias


# -----------------------------------------------------------------------------
# Split
# -----------------------------------------------------------------------------

def split(pins, feet, nominal, macro):
    """Drop of every pin, with the strap-and-stack and rail parts of cell pins."""
    rails = defaultdict(list)
    for pin in pins:
        if not macro.search(pin[0]):
            rails[round(pin[3], 4)].append(pin)
    foot_drop = {}
    for y, xs in feet.items():
        on_rail = sorted(rails.get(y, []), key=lambda pin: pin[2])
        positions = [pin[2] for pin in on_rail]
        for x in xs:
            first = bisect.bisect_left(positions, x - FOOT_WINDOW_UM)
            last = bisect.bisect_right(positions, x + FOOT_WINDOW_UM)
            near = [abs(pin[4] - nominal) for pin in on_rail[first:last]]
            if near:
                foot_drop[(y, x)] = min(near)
    result = []
    for pin in pins:
        instance, _, x, y, volts = pin
        drop = abs(volts - nominal)
        if macro.search(instance):
            result.append((drop, "sram", None, pin))
            continue
        xs = [fx for fx in feet.get(round(y, 4), []) if (round(y, 4), fx) in foot_drop]
        if not xs:
            result.append((drop, "unfed", None, pin))
            continue
        nearest = min(xs, key=lambda fx: abs(fx - x))
        result.append((drop, "cell", (nearest, foot_drop[(round(y, 4), nearest)]), pin))
    return result, foot_drop


def report(net, supply, pins, split_pins, foot_drop, vias, macro_count):
    worst = max(split_pins, key=lambda item: item[0])
    drop, kind, foot, pin = worst
    lines = [f"{net}: worst drop {drop * 1e3:.2f} mV ({100 * drop / supply:.2f}% of {supply:g} V) "
             f"at {pin[2]:.3f} {pin[3]:.3f} um, {pin[0]}"]
    if foot:
        lines.append(f"  at the worst pin: strap and stack {foot[1] * 1e3:.2f} mV (foot at {foot[0]:.3f} um), "
                     f"rail {(drop - foot[1]) * 1e3:.2f} mV")
    cells = [item for item in split_pins if item[1] == "cell"]
    srams = [item for item in split_pins if item[1] == "sram"]
    unfed = [item for item in split_pins if item[1] == "unfed"]
    lines.append(f"  {'part':<34}{'worst mV':>9}  where")
    if foot_drop:
        (y, x), value = max(foot_drop.items(), key=lambda item: item[1])
        lines.append(f"  {'strap and stack, M9 to the rail':<34}{value * 1e3:9.2f}  foot {x:.3f} {y:.3f}, "
                     f"{len(foot_drop)} feet")
    if cells:
        rail = max(cells, key=lambda item: item[0] - item[2][1])
        lines.append(f"  {'rail M1 and M2, beyond the foot':<34}{(rail[0] - rail[2][1]) * 1e3:9.2f}  "
                     f"{rail[3][2]:.3f} {rail[3][3]:.3f}, foot at {rail[2][0]:.3f}")
    if srams:
        sram = max(srams, key=lambda item: item[0])
        lines.append(f"  {'SRAM pins, M4 stripes and stacks':<34}{sram[0] * 1e3:9.2f}  {sram[3][0]}")
    if unfed:
        far = max(unfed, key=lambda item: item[0])
        lines.append(f"  {'pins on rails without a foot':<34}{far[0] * 1e3:9.2f}  {len(unfed)} pins, "
                     f"worst {far[3][0]}")
    lines.append(f"  {'via':<10}{'largest uA':>11}  where")
    for key in sorted(vias, key=lambda name: [int(n) for n in re.findall(r"\d+", name)]):
        amps, x, y = vias[key]
        lines.append(f"  {key:<10}{amps * 1e6:11.1f}  {x:.3f} {y:.3f}")
    lines.append(f"  {len(pins)} pins, {macro_count} of them SRAM pins")
    return lines


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Glyphs of 3 x 5 pixels, rows from the top; lower case is drawn as upper case
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111",
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111",
    ".": "000000000000010", "%": "101001010100101", " ": "000000000000000", "-": "000000111000000",
    "_": "000000000000111",
}


def colour(fraction):
    """Blue through green and yellow to red, as 0xAARRGGBB."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 150)), (0.35, (0, 170, 90)), (0.65, (240, 220, 0)), (1.0, (210, 0, 0))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            red, green, blue = (round(a + (b - a) * t) for a, b in zip(c0, c1))
            return 0xFF000000 | red << 16 | green << 8 | blue
    return 0xFFD20000


def text(buffer, x, y, string, size, ink=0xFF000000):
    for char in string:
        glyph = GLYPHS.get(char.upper(), GLYPHS[" "])
        for index, bit in enumerate(glyph):
            if bit == "1":
                for dy in range(size):
                    for dx in range(size):
                        buffer.set_pixel(x + (index % 3) * size + dx, y + (index // 3) * size + dy, ink)
        x += 4 * size


def draw(path, panels, scale, supply, run):
    import klayout.lay as lay

    width_um = max(max(pin[2] for pin in pins) for _, pins, _ in panels) + 2
    height_um = max(max(pin[3] for pin in pins) for _, pins, _ in panels) + 2
    columns = int(math.ceil(width_um / BIN_UM))
    rows = int(math.ceil(height_um / BIN_UM))
    margin = 8
    label = 28
    panel_w = columns * PIXELS_PER_BIN
    panel_h = rows * PIXELS_PER_BIN
    bar_h = 14
    width = margin + len(panels) * (panel_w + margin)
    height = label + panel_h + margin + bar_h + 26
    buffer = lay.PixelBuffer(width, height)
    buffer.fill(0xFFFFFFFF)
    limit = supply * scale / 100.0

    for index, (net, pins, nominal) in enumerate(panels):
        left = margin + index * (panel_w + margin)
        worst = {}
        for pin in pins:
            key = (int(pin[2] / BIN_UM), int(pin[3] / BIN_UM))
            drop = abs(pin[4] - nominal)
            if drop > worst.get(key, -1.0):
                worst[key] = drop
        for x in range(panel_w):
            for y in range(panel_h):
                buffer.set_pixel(left + x, label + y, 0xFF505050)
        for (column, row), drop in worst.items():
            if column >= columns or row >= rows:
                continue
            ink = colour(drop / limit)
            top = label + (rows - 1 - row) * PIXELS_PER_BIN
            for dx in range(PIXELS_PER_BIN):
                for dy in range(PIXELS_PER_BIN):
                    buffer.set_pixel(left + column * PIXELS_PER_BIN + dx, top + dy, ink)
        peak = max(worst.values())
        text(buffer, left, 6, f"{net} {100 * peak / supply:.2f}%", 3)

    bar_top = label + panel_h + margin
    bar_w = width - 2 * margin
    for x in range(bar_w):
        ink = colour(x / (bar_w - 1))
        for y in range(bar_h):
            buffer.set_pixel(margin + x, bar_top + y, ink)
    for step in range(int(scale) + 1):
        x = margin + round(step / scale * (bar_w - 1))
        for y in range(bar_h + 4):
            buffer.set_pixel(min(x, width - 1), bar_top + y, 0xFF000000)
        text(buffer, min(x + 2, width - 18), bar_top + bar_h + 6, f"{step}%", 2)
    if run:
        text(buffer, width - margin - 4 * 3 * len(run), 6, run, 3)
    buffer.write_png(str(path))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir")
    parser.add_argument("--png", required=True)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--scale-pct", type=float, default=3.0, help="drop at the red end of the scale")
    parser.add_argument("--macro", default=r"u_macro$", help="instances whose pins are SRAM pins")
    parser.add_argument("--run", default="", help="run name printed on the picture")
    args = parser.parse_args()

    folder = Path(args.ir_dir)
    macro = re.compile(args.macro)
    panels = []
    try:
        for net in args.nets.split(","):
            nominal = 0.0 if re.match(r"(VSS|GND)", net) else args.supply
            pins = read_pins(folder / f"{net}.voltage.csv")
            feet, vias = read_segments(folder / f"{net}.current.csv")
            split_pins, foot_drop = split(pins, feet, nominal, macro)
            macro_count = sum(1 for pin in pins if macro.search(pin[0]))
            print("\n".join(report(net, args.supply, pins, split_pins, foot_drop, vias, macro_count)))
            panels.append((net, pins, nominal))
    except ParseError as error:
        print(f"ir_map: FAIL {error}")
        return 1
    draw(args.png, panels, args.scale_pct, args.supply, args.run)
    print(f"ir_map: wrote {args.png}, {Path(args.png).stat().st_size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
