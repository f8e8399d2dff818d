#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_spots.py
# Cells, currents and stack distances at drop spots
# -----------------------------------------------------------------------------
"""Tables of the cells and rail feeds around the worst static-drop points.

Usage: drop_spots.py IR_DIR POWER_TSV DEF [--point X,Y[,NET]]...
                     [--worst-of PATTERN]... [--worst-in X0,Y0,X1,Y1[,PATTERN]]...
                     [--radius 3] [--supply 0.7] [--top 12]
                     [--macro-mw MASTER=MW]... [--run NAME]

Exit status: 0 written, 1 unparsed line or missing column, 2 missing input.
"""
import argparse
import bisect
import csv
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_common import fail_input

TOOL = "drop_spots"
NETS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")
POWER_COLUMNS = ("instance", "cell", "total_w")
STRAP_LAYER = "M9"
RAIL_LAYER = "M1"
# The cut that lands a stack on the M2 rail
RAIL_CUT = "V2"
TOLERANCE_UM = 0.002


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def opened(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail_input(TOOL, f"cannot read {path}: {error}")


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ParseError(f"{path}:{line}: '{text}' is not finite")
    return value


# -----------------------------------------------------------------------------
# Voltage and power tables
# -----------------------------------------------------------------------------

def table_rows(path, columns, delimiter):
    with opened(path) as handle:
        reader = csv.reader(handle, delimiter=delimiter)
        try:
            header = [cell.strip() for cell in next(reader)]
        except StopIteration:
            raise ParseError(f"{path}:1: empty file")
        except (csv.Error, UnicodeDecodeError) as error:
            raise ParseError(f"{path}:1: {error}")
        missing = [column for column in columns if column not in header]
        if missing:
            raise ParseError(f"{path}:1: no column {', '.join(missing)}")
        index = [header.index(column) for column in columns]
        try:
            for line, row in enumerate(reader, start=2):
                if len(row) != len(header):
                    raise ParseError(f"{path}:{line}: {len(row)} fields, not {len(header)}")
                yield line, [row[position] for position in index]
        except (csv.Error, UnicodeDecodeError) as error:
            raise ParseError(f"{path}:{reader.line_num}: {error}")


def read_voltages(path, net, supply):
    """Terminals of one net as (instance, x, y, drop in V)."""
    terminals = []
    for line, (instance, terminal, x, y, volts) in table_rows(path, VOLTAGE_COLUMNS, ","):
        if terminal != net:
            raise ParseError(f"{path}:{line}: terminal {terminal}, not {net}")
        volts = number(path, line, volts)
        drop = supply - volts if net == "VDD" else volts
        terminals.append((plain(instance), number(path, line, x), number(path, line, y), drop))
    if not terminals:
        raise ParseError(f"{path}:2: no terminal")
    return terminals


def read_power(path, macro_mw):
    power = {}
    for line, (instance, master, watts) in table_rows(path, POWER_COLUMNS, "\t"):
        watts = number(path, line, watts)
        power[plain(instance)] = watts + macro_mw.get(master, 0.0) * 1e-3
    if not power:
        raise ParseError(f"{path}:2: no instance")
    return power


# -----------------------------------------------------------------------------
# DEF: rows, cells, straps, rails and stack cuts
# -----------------------------------------------------------------------------

ROW = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
SPECIAL_NET = re.compile(r"-\s+(\S+)")
WIRE = re.compile(r"(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+(\S+)\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+\S+)?\s*\)"
                  r"\s*(?:\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+\S+)?\s*\)|(\S+))?")
VIA_NAME = re.compile(r"-\s+(\S+)")


class Layout:
    def __init__(self):
        self.rows = []
        self.cells = {}
        self.straps = defaultdict(list)
        self.rails = {}
        self.cuts = defaultdict(set)
        self.height = None


SECTION = re.compile(r"([A-Z]+)\s+\d+\s*;$|(PROPERTYDEFINITIONS)$")
SKIPPED = ("NETS", "PINS", "PROPERTYDEFINITIONS")


def statements(path):
    """(section, first line number, text) of each ';'-ended statement."""
    section = None
    start = None
    parts = []
    with opened(path) as handle:
        for line, text in enumerate(handle, start=1):
            stripped = text.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not parts:
                words = stripped.split()
                if words[0] == "END":
                    if section is not None and words[1:] == [section]:
                        section = None
                    continue
                header = SECTION.match(stripped) if section is None else None
                if header:
                    section = header.group(1) or header.group(2)
                    continue
                if section in SKIPPED:
                    continue
                start = line
            parts.append(stripped)
            if stripped.endswith(";"):
                yield section, start, " ".join(parts)
                parts = []
    if parts:
        raise ParseError(f"{path}:{start}: statement not ended by ';'")


def read_layout(path):
    layout = Layout()
    scale = None
    via_cuts = {}
    for section, line, text in statements(path):
        if section is None:
            if text.startswith("UNITS"):
                match = UNITS.match(text)
                if not match:
                    raise ParseError(f"{path}:{line}: cannot read the units")
                scale = float(match.group(1))
            elif text.startswith("ROW"):
                match = ROW.match(text)
                if not match or scale is None:
                    raise ParseError(f"{path}:{line}: cannot read the row")
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                layout.rows.append((y / scale, x / scale, (x + count * step) / scale))
        elif section == "VIAS":
            match = VIA_NAME.match(text)
            if not match:
                raise ParseError(f"{path}:{line}: cannot read the via")
            via_cuts[match.group(1)] = set(re.findall(r"\b(V\d+)\b", text))
        elif section == "COMPONENTS":
            if "UNPLACED" in text:
                continue
            match = COMPONENT.match(text)
            if not match:
                raise ParseError(f"{path}:{line}: cannot read the component")
            name, master, x, y, orient = match.groups()
            layout.cells[plain(name)] = (master, int(x) / scale, int(y) / scale)
        elif section == "SPECIALNETS":
            read_special(path, line, text, scale, via_cuts, layout)
    if scale is None:
        raise ParseError(f"{path}:1: no UNITS statement")
    if not layout.rows or not layout.cells:
        raise ParseError(f"{path}:1: no rows or no components")
    levels = sorted({row[0] for row in layout.rows})
    layout.height = min((round(upper - lower, 4) for lower, upper in zip(levels, levels[1:])), default=None)
    if not layout.height:
        raise ParseError(f"{path}:1: cannot find the row height")
    for net in NETS:
        if not layout.straps[net]:
            raise ParseError(f"{path}:1: no {STRAP_LAYER} strap on {net}")
    return layout


def read_special(path, line, text, scale, via_cuts, layout):
    match = SPECIAL_NET.match(text)
    if not match:
        raise ParseError(f"{path}:{line}: cannot read the special net")
    net = match.group(1)
    # Each wire or via starts at '+ ROUTED' or 'NEW'
    for piece in re.split(r"(?=\+\s+ROUTED\s|\bNEW\s)", text)[1:]:
        wire = WIRE.match(piece)
        if not wire:
            raise ParseError(f"{path}:{line}: cannot read the wire '{piece[:60]}'")
        layer, width, shape, x0, y0, x1, y1, via = wire.groups()
        x0, y0 = int(x0) / scale, int(y0) / scale
        if via is not None and via != ";":
            if via not in via_cuts:
                continue
            if RAIL_CUT in via_cuts[via]:
                layout.cuts[net].add((round(x0, 3), round(y0, 3)))
            continue
        if x1 is None:
            continue
        x1 = x0 * scale if x1 == "*" else int(x1)
        y1 = y0 * scale if y1 == "*" else int(y1)
        x1, y1 = x1 / scale, y1 / scale
        if layer == STRAP_LAYER and abs(x1 - x0) < TOLERANCE_UM:
            layout.straps[net].append((x0, min(y0, y1), max(y0, y1), int(width) / scale))
        elif layer == RAIL_LAYER and shape == "FOLLOWPIN" and abs(y1 - y0) < TOLERANCE_UM:
            layout.rails[round(y0, 3)] = net


# -----------------------------------------------------------------------------
# Rails and stacks
# -----------------------------------------------------------------------------

def rail_extent(layout, y, x):
    """Span of the rail at y around x, from the rows that have an edge on it."""
    spans = sorted((x0, x1) for row_y, x0, x1 in layout.rows
                   if abs(row_y - y) < TOLERANCE_UM or abs(row_y + layout.height - y) < TOLERANCE_UM)
    merged = []
    for x0, x1 in spans:
        if merged and x0 <= merged[-1][1] + TOLERANCE_UM:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    for x0, x1 in merged:
        if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM:
            return x0, x1
    return None


def stacks_on(layout, net, y, extent):
    """Straps of the net crossing the rail span, split by whether a stack lands there."""
    fed, bare = [], []
    for x, bottom, top, _ in layout.straps[net]:
        if extent[0] <= x <= extent[1] and bottom <= y <= top:
            (fed if (round(x, 3), round(y, 3)) in layout.cuts[net] else bare).append(x)
    return sorted(fed), sorted(bare)


def feed(layout, net, y, x):
    """Distance along the rail from x to its nearest stack, and the open end past the last one."""
    extent = rail_extent(layout, y, x)
    if extent is None:
        return None
    fed, bare = stacks_on(layout, net, y, extent)
    result = {"y": y, "extent": extent, "stacks": fed, "bare": bare}
    if not fed:
        result.update(nearest=None, distance=None, past=None)
        return result
    west = max((stack for stack in fed if stack <= x), default=None)
    east = min((stack for stack in fed if stack >= x), default=None)
    nearest = min((stack for stack in (west, east) if stack is not None), key=lambda stack: abs(stack - x))
    result.update(nearest=nearest, distance=abs(nearest - x),
                  span=(extent[0] if west is None else west, extent[1] if east is None else east))
    if west is None:
        result["past"] = ("west", east - x, east - extent[0])
    elif east is None:
        result["past"] = ("east", x - west, extent[1] - west)
    else:
        result["past"] = None
    return result


def rails_of_row(layout, y):
    """Rail heights of the row that starts at or holds y, bottom first."""
    rows = sorted({row[0] for row in layout.rows})
    index = bisect.bisect_right(rows, y + TOLERANCE_UM) - 1
    if index < 0:
        return []
    bottom = rows[index]
    return [round(bottom, 3), round(bottom + layout.height, 3)]


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def rst_table(headers, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *lines)]
    rule = "  ".join("=" * width for width in widths)

    def row(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, row(headers), rule] + [row(line) for line in lines] + [rule]


def past_text(info):
    if info is None or info["nearest"] is None:
        return "no stack on the rail"
    if info["past"] is None:
        return "between stacks"
    side, beyond, open_end = info["past"]
    return f"{beyond:.2f} past the last stack, {side} end {open_end:.2f} long"


def spot(label, net, center, terminal, layout, voltages, power, radius, supply, top, run):
    instance, tx, ty, drop = terminal
    cx, cy = center
    lines = [label, "-" * len(label), ""]
    where = f"{instance} ({tx:.3f}, {ty:.3f})"
    if (cx, cy) != (tx, ty):
        where += f", the terminal nearest ({cx:.3f}, {cy:.3f})"
    lines.append(f"{net} drop {drop * 1e3:.2f} mV ({100 * drop / supply:.3f}% of {supply:g} V) at {where}"
                 + (f", run {run}" if run else "") + ".")
    lines.append("")

    # Rails of the row
    cell = layout.cells.get(instance)
    row_y = cell[2] if cell else ty
    own = None
    body = []
    for rail_y in rails_of_row(layout, row_y):
        rail_net = layout.rails.get(rail_y)
        if rail_net is None:
            raise ParseError(f"no {RAIL_LAYER} rail at y {rail_y:.3f} in the DEF")
        info = feed(layout, rail_net, rail_y, cx)
        if info is None:
            body.append([rail_net, f"{rail_y:.3f}", "outside the rows", "", "", "", "", ""])
            continue
        if rail_net == net and abs(rail_y - ty) < TOLERANCE_UM:
            own = info
        west = max((f"{stack:.3f}" for stack in info["stacks"] if stack <= cx), default="none", key=float)
        east = min((f"{stack:.3f}" for stack in info["stacks"] if stack >= cx), default="none", key=float)
        distance = "" if info["distance"] is None else f"{info['distance']:.2f}"
        count = str(len(info["stacks"])) + (f" (+{len(info['bare'])} bare)" if info["bare"] else "")
        body.append([rail_net, f"{rail_y:.3f}", f"{info['extent'][0]:.3f} to {info['extent'][1]:.3f}",
                     count, west, east, distance, past_text(info)])
    lines.append("The rails of the row and their nearest via stacks on either side (um):")
    lines.append("")
    lines += rst_table(["Net", "Rail y", "Rail x", "Stacks", "West", "East", "Distance", "Point"], body)
    lines.append("")

    # Load on the point's own stretch of rail
    if own is not None and own["nearest"] is not None:
        low, high = own["span"]
        load = []
        for name, x, y, _ in voltages:
            if abs(y - ty) < TOLERANCE_UM and low <= x <= high and power.get(name, 0.0) > 0:
                feed_x = min((stack for stack in own["stacks"] if low <= stack <= high),
                             key=lambda stack: abs(stack - x))
                load.append((power[name] / supply, name, layout.cells[name][0], x, abs(x - feed_x)))
        load.sort(key=lambda item: (-item[0], item[1]))
        total = sum(item[0] for item in load)
        foot = min((terminal for terminal in voltages if abs(terminal[2] - ty) < TOLERANCE_UM),
                   key=lambda terminal: abs(terminal[1] - own["nearest"]))
        lines.append(f"The terminal nearest the stack at x {own['nearest']:.3f} ({foot[0]}, x {foot[1]:.3f}) "
                     f"reads {foot[3] * 1e3:.2f} mV, so the rail adds {(drop - foot[3]) * 1e3:.2f} mV up to "
                     f"the point.")
        lines.append("")
        lines.append(f"The {net} rail at y {ty:.3f} from x {low:.3f} to {high:.3f} carries {len(load)} cells "
                     f"drawing {total * 1e6:.1f} uA.")
        # A rail fed from one end drops at the point by its resistance per um
        # times the sum of each load current and its distance, cut at the point.
        if own["past"] is not None and load:
            moment = sum(amps * min(distance, own["distance"]) for amps, _, _, _, distance in load)
            lines.append(f"Fed from one end, its load moment at the point is {moment * 1e6:.0f} uA um "
                         f"({(drop - foot[3]) / moment:.1f} ohm per um of rail, if the rail alone drops).")
        lines.append("")
        if load:
            lines.append("The cells on it that draw current" + (f", the {top} largest:" if len(load) > top else ":"))
            lines.append("")
            lines += rst_table(["Instance", "Master", "x", "uA", "From stack"],
                               [[name, master, f"{x:.3f}", f"{amps * 1e6:.2f}", f"{distance:.2f}"]
                                for amps, name, master, x, distance in load[:top]])
            lines.append("")

    # Cells around the point
    near = []
    idle = 0
    for name, x, y, cell_drop in voltages:
        distance = math.hypot(x - cx, y - cy)
        if distance > radius:
            continue
        if name not in power:
            raise ParseError(f"{name} is in the {net} drop table but not in the power table")
        if name not in layout.cells:
            raise ParseError(f"{name} is in the {net} drop table but not in the DEF")
        amps = power[name] / supply
        if amps <= 0:
            idle += 1
            continue
        master, ox, oy = layout.cells[name]
        info = feed(layout, net, round(y, 3), x)
        near.append((amps, name, master, ox, oy, distance, cell_drop, info))
    near.sort(key=lambda item: (-item[0], item[1]))
    total = sum(item[0] for item in near)
    if not near:
        lines.append(f"No cell within {radius:g} um of the point draws current.")
        return lines + [""]
    lines.append(f"Within {radius:g} um of the point {len(near)} cells draw {total * 1e6:.1f} uA "
                 f"({idle} fill, decap and idle cells left out). Off is the distance from the point to the cell's "
                 f"{net} terminal, mV the drop there, Stack the distance along the cell's own {net} rail to "
                 f"its nearest stack, and End the rail end when the cell lies past the last stack:")
    lines.append("")
    body = []
    for amps, name, master, ox, oy, distance, cell_drop, info in near:
        stack = "" if info is None or info["distance"] is None else f"{info['distance']:.2f}"
        end = "" if info is None or info["past"] is None else info["past"][0]
        body.append([name, master, f"{ox:.3f}", f"{oy:.3f}", f"{distance:.2f}", f"{amps * 1e6:.2f}",
                     f"{cell_drop * 1e3:.2f}", stack, end])
    lines += rst_table(["Instance", "Master", "x", "y", "Off", "uA", "mV", "Stack", "End"], body)
    lines.append("")
    return lines


def check_match(layout, voltages, path):
    """Every terminal must belong to a cell of the DEF and sit on a rail of its row."""
    rows = {round(row[0], 3) for row in layout.rows}
    for net, terminals in voltages.items():
        for name, x, y, _ in terminals:
            if name not in layout.cells:
                raise ParseError(f"{path}: holds no {name}, which the {net} drop table has; "
                                 f"is it the DEF that was signed off?")
            _, _, oy = layout.cells[name]
            if round(oy, 3) in rows and min(abs(y - oy), abs(y - oy - layout.height)) > TOLERANCE_UM:
                raise ParseError(f"{path}: {name} stands at y {oy:.3f}, off its {net} terminal at y {y:.3f}; "
                                 f"is it the DEF that was signed off?")


def nearest_terminal(voltages, x, y):
    return min(voltages, key=lambda terminal: (math.hypot(terminal[1] - x, terminal[2] - y), -terminal[3]))


def worst_terminal(voltages, power, pattern=None, box=None):
    chosen = [terminal for terminal in voltages if pattern is None or fnmatch.fnmatchcase(terminal[0], pattern)]
    if box is not None:
        chosen = [terminal for terminal in chosen
                  if box[0] <= terminal[1] <= box[2] and box[1] <= terminal[2] <= box[3]]
    if not chosen:
        return None
    return max(chosen, key=lambda terminal: (round(terminal[3], 9), power.get(terminal[0], 0.0), terminal[0]))


def point_argument(text):
    parts = text.split(",")
    try:
        x, y = float(parts[0]), float(parts[1])
    except (ValueError, IndexError):
        raise argparse.ArgumentTypeError(f"'{text}' is not X,Y or X,Y,NET")
    if len(parts) > 3 or (len(parts) == 3 and parts[2] not in NETS):
        raise argparse.ArgumentTypeError(f"'{text}' is not X,Y or X,Y,NET")
    return x, y, parts[2] if len(parts) == 3 else None


def box_argument(text):
    parts = text.split(",", 4)
    try:
        x0, y0, x1, y1 = (float(part) for part in parts[:4])
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not X0,Y0,X1,Y1[,PATTERN]")
    pattern = parts[4] if len(parts) == 5 else None
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), pattern


def macro_argument(text):
    master, _, value = text.partition("=")
    try:
        return master, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not MASTER=MW")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir")
    parser.add_argument("power_tsv")
    parser.add_argument("def_file")
    parser.add_argument("--point", type=point_argument, action="append", default=[])
    parser.add_argument("--worst-of", action="append", default=[], help="instance pattern, as in fnmatch")
    parser.add_argument("--worst-in", type=box_argument, action="append", default=[], help="X0,Y0,X1,Y1[,PATTERN] in um")
    parser.add_argument("--radius", type=float, default=3.0)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--top", type=int, default=12, help="cells listed of the point's own stretch of rail")
    parser.add_argument("--macro-mw", type=macro_argument, action="append", default=[],
                        help="power added to each instance of a master, as the drop analysis adds it")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    folder = Path(args.ir_dir)
    for path in [folder / f"{net}.voltage.csv" for net in NETS] + [Path(args.power_tsv), Path(args.def_file)]:
        if not path.is_file():
            fail_input(TOOL, f"cannot read {path}: no such file")

    try:
        power = read_power(args.power_tsv, dict(args.macro_mw))
        voltages = {net: read_voltages(folder / f"{net}.voltage.csv", net, args.supply) for net in NETS}
        layout = read_layout(args.def_file)
        check_match(layout, voltages, args.def_file)

        title = f"Drop spots of {folder}" + (f", run {args.run}" if args.run else "")
        lines = [title, "=" * len(title), ""]
        for net in NETS:
            worst = worst_terminal(voltages[net], power)
            lines += spot(f"Worst {net}", net, worst[1:3], worst, layout, voltages[net], power,
                          args.radius, args.supply, args.top, args.run)
        for pattern in args.worst_of:
            for net in NETS:
                worst = worst_terminal(voltages[net], power, pattern)
                if worst is None:
                    raise ParseError(f"no {net} terminal of an instance matching '{pattern}'")
                lines += spot(f"Worst {net} of {pattern}", net, worst[1:3], worst, layout, voltages[net],
                              power, args.radius, args.supply, args.top, args.run)
        for box in args.worst_in:
            for net in NETS:
                worst = worst_terminal(voltages[net], power, box[4], box[:4])
                label = f"Worst {net}" + (f" of {box[4]}" if box[4] else "") + \
                    f" within ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})"
                if worst is None:
                    raise ParseError(f"no {net} terminal for '{label}'")
                lines += spot(label, net,
                              worst[1:3], worst, layout, voltages[net], power, args.radius, args.supply,
                              args.top, args.run)
        for x, y, only in args.point:
            for net in NETS:
                if only and net != only:
                    continue
                terminal = nearest_terminal(voltages[net], x, y)
                lines += spot(f"{net} at ({x:g}, {y:g})", net, (x, y), terminal, layout, voltages[net],
                              power, args.radius, args.supply, args.top, args.run)
    except ParseError as error:
        print(f"{TOOL}: FAIL {error}")
        return 1
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
