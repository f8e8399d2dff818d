#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# count_cells.py
# Cell counts of the synthesized netlist by unit
# ------------------------------------------------------------------------------
"""Count the cells of a flat netlist, in total and by top-level instance.

Usage: count_cells.py NETLIST.v
       count_cells.py LAYOUT.def

A DEF is counted as the hand-off netlist written from it, without fill,
decap and tap cells. SRAMs and spare cells are counted apart and are in no
other figure; the line of spare cells is printed only where there are any.
"""
import sys
from collections import Counter
from pathlib import Path

from cell_classes import cell_class, is_spare, read_instances, threshold

# Classes counted together as buffers and ties
BUFFERS_AND_TIES = ("buffer", "delay", "tie")


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        print(__doc__.strip(), file=sys.stderr)
        return 2
    _, instances = read_instances(sys.argv[1])
    units = Counter()
    kinds = Counter()
    for cell, name in instances:
        unit = name.split(".")[0] if "." in name else "(top)"
        if is_spare(name):
            kinds["spare"] += 1
            continue
        kind = cell_class(cell)
        if kind == "sram":
            kinds["sram"] += 1
            continue
        units[unit] += 1
        if kind in BUFFERS_AND_TIES:
            kinds["buffers and ties"] += 1
        elif kind == "flop":
            kinds["flops"] += 1
        elif kind == "clock gate":
            kinds["clock gates"] += 1
        if threshold(cell) == "SLVT":
            kinds["SLVT"] += 1
    total = sum(units.values())
    if not total:
        print("no cells found", file=sys.stderr)
        return 1
    print(f"cells {total}")
    print(f"cells_without_buffers_and_ties {total - kinds['buffers and ties']}")
    print(f"flops {kinds['flops']}")
    print(f"clock_gates {kinds['clock gates']}")
    print(f"srams {kinds['sram']}")
    if kinds["spare"]:
        print(f"spare_cells {kinds['spare']}")
    print(f"slvt_share_pct {100.0 * kinds['SLVT'] / total:.1f}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"unit {unit} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
