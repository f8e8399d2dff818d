#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_order.py
# Pin order of the block for its neighbours
# ------------------------------------------------------------------------------
"""Pin table of the final DEF, grouped by neighbour, as CSV and as a document.

Usage: pin_order.py FINAL.def --csv PINS.csv --rst PINS.rst --previous OLD.def [--run NAME]

Offsets are the pin centre's distance from the south-west corner along its
edge: along y on the west and east edges, along x on the south and north
edges. Every signal pin must lie on the edge and layer of its neighbour, and
bit i of dsb_s_ and dsb_n_ at the same offset and layer, and every supply
strap of release 1.3's final DEF (OLD.def) must stand unchanged. Nothing is
written when a pin breaks a rule.

Exit status: 0 pass, 1 a pin out of place or an unparsed DEF, 2 missing input.
"""
import argparse
import csv
import io
import re
import sys
from pathlib import Path

from rst_table import table

# Neighbour, pin pattern, edge, layer; the first match holds
PLAN = [
    ("Receive FFT", r"rx_", "west", "M4"),
    ("Reference", r"ref_", "west", "M4"),
    ("Demapper", r"eq_", "east", "M4"),
    ("Framer, south", r"dsb_s_data\[", "south", "M7"),
    ("Framer, south", r"dsb_s_", "south", "M5"),
    ("Framer, north", r"dsb_n_data\[", "north", "M7"),
    ("Framer, north", r"dsb_n_", "north", "M5"),
    ("Sample-clock loop", r"sb_(cmd|pe)_", "south", "M5"),
    ("APB fabric", r"apb_", "north", "M5"),
    ("Clock, reset and scan", r"core_clk$|core_rst_n$|scan_(in|out)\[[0-6]\]", "south", "M5"),
    ("Clock, reset and scan", r"scan_en$|scan_(in|out)\[7\]", "north", "M5"),
]
NEIGHBOURS = list(dict.fromkeys(row[0] for row in PLAN))
EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}
SHORT = {"input": "in", "output": "out", "inout": "inout"}
BUS_ORDER = {"valid": 0, "ready": 1}
BOX = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class DefError(Exception):
    pass


def read_pins(path):
    text = path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+" + BOX, text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise DefError("no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    pins = []
    for block in re.split(r"\n\s*-\s+", "\n" + section.group(1))[1:]:
        name = block.split()[0].replace("\\", "")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", block)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+" + BOX, block)
        if not direction or not place or not shapes:
            raise DefError(f"pin {name} has no direction, place or shape")
        if place.group(3) != "N":
            raise DefError(f"pin {name} is turned {place.group(3)}")
        px, py = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (px + int(x0)) / dbu, (py + int(y0)) / dbu, (px + int(x1)) / dbu, (py + int(y1)) / dbu)
                 for layer, x0, y0, x1, y1 in shapes]
        supply = re.search(r"USE\s+(POWER|GROUND)", block) is not None
        pins.append({"name": name, "direction": direction.group(1).lower(), "boxes": boxes, "supply": supply})
    if not pins:
        raise DefError("no pins")
    return die, pins


def edge_of(box, die, margin=0.2):
    _, x0, y0, x1, y1 = box
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if abs(x - die[0]) < margin:
        return "west", y
    if abs(x - die[2]) < margin:
        return "east", y
    if abs(y - die[1]) < margin:
        return "south", x
    if abs(y - die[3]) < margin:
        return "north", x
    return None, None


def place_signals(die, pins):
    rows = []
    faults = []
    for pin in pins:
        if pin["supply"]:
            continue
        name = pin["name"]
        if len(pin["boxes"]) != 1:
            faults.append(f"{name} has {len(pin['boxes'])} shapes")
            continue
        layer = pin["boxes"][0][0]
        edge, offset = edge_of(pin["boxes"][0], die)
        plan = next((row for row in PLAN if re.match(row[1], name)), None)
        if plan is None:
            faults.append(f"{name} belongs to no neighbour")
            continue
        neighbour, _, want_edge, want_layer = plan
        if (edge, layer) != (want_edge, want_layer):
            faults.append(f"{name} on {edge or 'no'} edge, {layer}; planned {want_edge}, {want_layer}")
            continue
        rows.append({"neighbour": neighbour, "name": name, "direction": pin["direction"], "edge": edge,
                     "layer": layer, "offset": offset})
    return rows, faults


def bus_pairs(rows):
    """Through-bus pins of the two edges, paired by name: (south, north)."""
    south = {row["name"][len("dsb_s_"):]: row for row in rows if row["name"].startswith("dsb_s_")}
    north = {row["name"][len("dsb_n_"):]: row for row in rows if row["name"].startswith("dsb_n_")}
    return south, north


def check_alignment(rows):
    south, north = bus_pairs(rows)
    faults = []
    for key in sorted(set(south) | set(north), key=bit_key):
        if key not in south or key not in north:
            faults.append(f"dsb_{'n' if key not in north else 's'}_{key} is missing, its twin is not")
            continue
        s_row, n_row = south[key], north[key]
        if f"{s_row['offset']:.3f}" != f"{n_row['offset']:.3f}" or s_row["layer"] != n_row["layer"]:
            faults.append(f"dsb_s_{key} at {s_row['offset']:.3f} um {s_row['layer']}, "
                          f"dsb_n_{key} at {n_row['offset']:.3f} um {n_row['layer']}")
    return faults


def bit_key(name):
    match = re.match(r"(\w+?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def order(rows):
    return sorted(rows, key=lambda row: (NEIGHBOURS.index(row["neighbour"]), EDGE_ORDER[row["edge"]],
                                         row["offset"], row["name"]))


def supply_straps(pins):
    straps = []
    for pin in pins:
        if pin["supply"]:
            for layer, x0, y0, x1, y1 in pin["boxes"]:
                straps.append((pin["name"], layer, x0, x1, y0, y1))
    return sorted(straps, key=lambda strap: strap[2])


def mark_added(straps, previous):
    """Each strap with whether the previous release had it, net, layer and box alike."""
    old = {(name, layer, round(x0, 3), round(x1, 3), round(y0, 3), round(y1, 3))
           for name, layer, x0, x1, y0, y1 in previous}
    return [strap + ((strap[0], strap[1]) + tuple(round(value, 3) for value in strap[2:]) not in old,)
            for strap in straps]


def write_csv(rows, straps):
    out = io.StringIO()
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["neighbour", "pin", "direction", "edge", "layer", "offset_um"])
    for row in order(rows):
        writer.writerow([row["neighbour"], row["name"], row["direction"], row["edge"], row["layer"],
                         f"{row['offset']:.3f}"])
    for name, layer, x0, x1, _, _, _ in straps:
        writer.writerow(["Supply", name, "inout", "top", layer, f"{(x0 + x1) / 2:.3f}"])
    return out.getvalue()


def write_rst(rows, straps, die, source, run):
    out = [
        ".. " + "=" * 75,
        ".. pin_order.rst",
        ".. Pin order of the receive port for its neighbours",
        ".. " + "=" * 75,
        "",
        f".. Generated by flow/pin_order.py from {source} (make views); do not edit.",
        "",
        "=" * 38,
        "Mactra-FDXEC receive port: pin order",
        "=" * 38,
        "",
        f"The pins below are read from the final DEF of run {run}. The die is",
        f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. An offset is the distance of the pin centre from the",
        "south-west corner of the die, along y on the west and east edges and along x",
        "on the south and north edges, in um. Every pin shape is a rectangle on the",
        "layer named, flush with the die edge.",
        "",
    ]
    section = 0
    south, north = bus_pairs(rows)
    for neighbour in NEIGHBOURS:
        members = [row for row in order(rows) if row["neighbour"] == neighbour]
        if neighbour.startswith("Framer"):
            if neighbour == "Framer, north":
                continue
            section += 1
            title = f"{section} Framer through-bus"
            out += [title, "=" * len(title), "",
                    "The framer's bus enters on the south edge and leaves on the north edge.",
                    "Each bit of ``dsb_s_`` lies at the offset and on the layer of the same",
                    "bit of ``dsb_n_``, so the bus passes the block straight. The bits are",
                    "listed in the following table.", "",
                    ".. table:: Through-bus pins, south and north", ""]
            lines = []
            for key in sorted(south, key=lambda key: (BUS_ORDER.get(key, 2), bit_key(key))):
                s_row, n_row = south[key], north[key]
                lines.append([f"``dsb_s_{key}``", SHORT[s_row["direction"]], f"{s_row['offset']:.3f}",
                              f"``dsb_n_{key}``", SHORT[n_row["direction"]], f"{n_row['offset']:.3f}", s_row["layer"]])
            out += table(["South pin", "Dir", "Offset", "North pin", "Dir", "Offset", "Layer"], lines) + [""]
            continue
        section += 1
        title = f"{section} {neighbour}"
        edges = sorted({row["edge"] for row in members}, key=EDGE_ORDER.get)
        out += [title, "=" * len(title), "",
                f"The pins lie on the {' and '.join(edges)} edge{'s' if len(edges) > 1 else ''}, "
                "in the order of the following table.", "",
                f".. table:: {neighbour} pins", ""]
        lines = [[f"``{row['name']}``", SHORT[row["direction"]], row["edge"], row["layer"], f"{row['offset']:.3f}"]
                 for row in members]
        out += table(["Pin", "Dir", "Edge", "Layer", "Offset"], lines) + [""]
    section += 1
    title = f"{section} Supply"
    out += [title, "=" * len(title), "",
            "The supply pins are straps on the top layer, which run from the south to the",
            "north of the core. Their x ranges are given in the following table. Straps",
            "marked added are new in this release; every other strap stands exactly where",
            "it stood in release 1.3.", "",
            ".. table:: Supply straps", ""]
    lines = [[name, layer, f"{x0:.3f}", f"{x1:.3f}", f"{y0:.3f}", f"{y1:.3f}", "added" if added else "kept"]
             for name, layer, x0, x1, y0, y1, added in straps]
    out += table(["Net", "Layer", "x from", "x to", "y from", "y to", "Status"], lines)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--run", default="(unnamed)")
    parser.add_argument("--previous", required=True, help="final DEF of release 1.3, for the supply straps")
    args = parser.parse_args()

    path = Path(args.def_file)
    if not path.is_file():
        print(f"pin_order: missing input {path}", file=sys.stderr)
        return 2
    try:
        die, pins = read_pins(path)
    except DefError as error:
        print(f"pin_order: FAIL unparsed DEF: {error}")
        return 1

    rows, faults = place_signals(die, pins)
    faults += check_alignment(rows)
    straps = supply_straps(pins)
    if not straps:
        faults.append("no supply straps")
    previous_path = Path(args.previous)
    if not previous_path.is_file():
        print(f"pin_order: missing input {previous_path}", file=sys.stderr)
        return 2
    try:
        _, previous_pins = read_pins(previous_path)
    except DefError as error:
        print(f"pin_order: FAIL unparsed previous DEF: {error}")
        return 1
    previous = supply_straps(previous_pins)
    straps = mark_added(straps, previous)
    added = sum(1 for strap in straps if strap[6])
    if len(straps) - added != len(previous):
        faults.append(f"{len(previous) - len(straps) + added} supply straps of release 1.3 are gone or changed")
    for fault in faults:
        print(f"pin_order: FAIL {fault}")
    if faults:
        return 1

    Path(args.csv).write_text(write_csv(rows, straps))
    Path(args.rst).write_text(write_rst(rows, straps, die, path.name, args.run))
    south, north = bus_pairs(rows)
    print(f"pin_order: PASS {len(rows)} signal pins on their planned edges and layers, "
          f"{len(south)} through-bus pins aligned with their twins, {len(straps)} supply straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
