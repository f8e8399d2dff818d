#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_report.py
# Spare-cell count, area, reach and power of a layout
# -----------------------------------------------------------------------------
"""Report the spare cells of a placed or routed DEF.

Usage: spare_report.py DEF --lef LEF... [--power LABEL=TSV...] [--groups N]

The DEF is read, and its spare cells (by group and kind) and registers are
known, as cell_classes reads and knows them. The report gives their count
by kind, their area, the farthest register from its nearest group
(Manhattan distance between cell origins, in um), and, for each power TSV
(by instance) of make power-breakdown, the spares' share. Exits 1 when the
layout holds no spare or not the expected number of groups, 2 on an input
that cannot be read or parsed.
"""
import argparse
import csv
import sys
from collections import Counter, defaultdict
from functools import partial
from pathlib import Path

import check_common

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from cell_classes import cell_class, def_placements, def_units, is_spare, spare_group

fail_input = partial(check_common.fail_input, "spare_report")
read_text = partial(check_common.read_text, "spare_report")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    text = read_text(path)
    if def_units(text) is None or "COMPONENTS" not in text:
        fail_input(f"{path} has no units or components")
    cells = def_placements(text)
    if not cells:
        fail_input(f"{path} has no placed components")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", action="append", default=[], help="LABEL=TSV of make power-breakdown")
    parser.add_argument("--groups", type=int, default=47)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = read_def(args.def_file)
    kinds = Counter()
    groups = defaultdict(list)
    area = 0.0
    registers = []
    for master, name, x, y in cells:
        if is_spare(name):
            spare = spare_group(name)
            if not spare:
                fail_input(f"spare cell {name} names no group and kind")
            if master not in sizes:
                fail_input(f"no LEF size for {master}")
            kinds[spare[1]] += 1
            groups[spare[0]].append((x, y))
            area += sizes[master]
        elif cell_class(master) == "flop":
            registers.append((name, x, y))

    if not groups:
        print(f"FAIL  no spare cells in {args.def_file}")
        return 1
    centres = {group: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for group, places in groups.items()}
    farthest, far_name = 0.0, ""
    for name, x, y in registers:
        near = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
        if near > farthest:
            farthest, far_name = near, name

    total = sum(kinds.values())
    print(f"Spares    {total} cells in {len(groups)} groups, {area:.2f} um2")
    print("Kinds     " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    print(f"Reach     {farthest:.1f} um from {far_name} to its nearest group ({len(registers)} registers)")

    for item in args.power:
        label, _, path = item.partition("=")
        spare_mw = total_mw = 0.0
        try:
            with open(path, newline="") as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    power = 1e3 * float(row["total_w"])
                    total_mw += power
                    if is_spare(row["instance"].replace("\\", "")):
                        spare_mw += power
        except (OSError, KeyError, ValueError) as error:
            fail_input(f"cannot read power from {path}: {error}")
        print(f"Power     {label}: spares {spare_mw:.4f} mW of {total_mw:.3f} mW")

    if len(groups) != args.groups:
        print(f"FAIL  {len(groups)} spare groups, expected {args.groups}")
        return 1
    print("PASS  spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
