#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_bus.py
# Through-bus nets straight on M7 over the SRAMs
# ------------------------------------------------------------------------------
"""Check in a routed DEF that every through-bus net crosses the SRAM row on M7.

Usage: check_bus.py [--blockers] ROUTED.def [SRAM.lef]

A bus net is the net on the D pin of a second-stage register u_thru.n_data[i].
It passes when one M7 wire of a single x spans the whole SRAM row and no other
layer of the net lies inside the row. With --blockers, each failing net is
also printed on a line 'BLOCKED net other...' with the nets whose M7 wires
stand on the x of any of its M7 wires inside the row. Exits 0 on a pass, 1 on
a fault and 2 on a missing or unreadable input.
"""
import os
import re
import sys
from pathlib import Path

BUS_WIDTH = 130
SRAM = "fakeram7_2048x39"
BUS_PIN = re.compile(r"\(\s*u_thru\.n_data\\?\[(\d+)\\?\]\S*\s+D\s*\)")


class InputError(Exception):
    pass


def sram_height(lef):
    text = Path(lef).read_text()
    match = re.search(rf"MACRO\s+{SRAM}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise InputError(f"no size of {SRAM} in {lef}")
    return float(match.group(2))


def read_def(path):
    if not Path(path).is_file():
        raise InputError(f"missing input: {path}")
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError("no UNITS in the DEF")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets:
        raise InputError("no COMPONENTS or NETS in the DEF")
    return int(units.group(1)), section.group(1), nets.group(1)


def sram_rows(components, dbu):
    ys = []
    for match in re.finditer(rf"-\s+\S+\s+{SRAM}\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        ys.append(int(match.group(2)) / dbu)
    if len(ys) != 10:
        raise InputError(f"{len(ys)} SRAMs in the DEF, not 10")
    if max(ys) - min(ys) > 1e-6:
        raise InputError("the SRAMs do not stand in one row")
    return ys[0]


def wires(body, dbu):
    """Segments (layer, x0, y0, x1, y1) in microns of a net's routing."""
    segments = []
    routing = re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b", body, maxsplit=1)
    if len(routing) < 2:
        return segments
    for piece in re.split(r"\bNEW\b", routing[1]):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x) / dbu
            y = last[1] if y == "*" else int(y) / dbu
            if last is not None:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
    return segments


def main():
    args = sys.argv[1:]
    blockers = "--blockers" in args
    args = [arg for arg in args if arg != "--blockers"]
    if len(args) not in (1, 2):
        print(__doc__)
        return 2
    lef = args[1] if len(args) == 2 else os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef", f"{SRAM}.lef")
    try:
        height = sram_height(lef)
        dbu, components, nets = read_def(args[0])
        bottom = sram_rows(components, dbu)
    except (InputError, OSError) as error:
        print(f"check_bus: {error}")
        return 2
    top = bottom + height

    found = {}
    other = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets, re.S | re.M):
        name, body = match.groups()
        pin = BUS_PIN.search(body)
        if pin:
            found[int(pin.group(1))] = (name, wires(body, dbu))
        elif blockers and "M7" in body:
            other[name] = [s for s in wires(body, dbu) if s[0] == "M7" and s[1] == s[3]]
    faults = []
    if sorted(found) != list(range(BUS_WIDTH)):
        faults.append(f"{len(found)} bus nets found, not {BUS_WIDTH}")
    xs = []
    for bit, (name, segments) in sorted(found.items()):
        spans = [s for s in segments if s[0] == "M7" and s[1] == s[3]
                 and min(s[2], s[4]) <= bottom and max(s[2], s[4]) >= top]
        inside = [s for s in segments if s[0] != "M7"
                  and max(min(s[2], s[4]), bottom) < min(max(s[2], s[4]), top)]
        if not spans:
            faults.append(f"bit {bit} ({name}) has no M7 wire across the SRAM row")
        elif inside:
            faults.append(f"bit {bit} ({name}) leaves M7 over the SRAM row on {inside[0][0]}")
        else:
            xs.append(spans[0][1])
            continue
        if blockers:
            columns = {s[1] for s in segments if s[0] == "M7" and s[1] == s[3]}
            names = sorted(net for net, pieces in other.items()
                           if any(any(abs(p[1] - column) < 1e-6 for column in columns)
                                  and min(p[2], p[4]) < top and max(p[2], p[4]) > bottom for p in pieces))
            print(f"BLOCKED {name} {' '.join(names)}")
    print(f"SRAM row {bottom:.3f} to {top:.3f} um; {len(xs)} of {BUS_WIDTH} bus nets straight on M7"
          + (f", x {min(xs):.3f} to {max(xs):.3f} um" if xs else ""))
    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    if len(faults) > 20:
        print(f"FAIL  and {len(faults) - 20} more")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
